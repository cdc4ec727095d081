// B0's fre_top against the renamed copy under test: the root gate enables and the top's own registers
//
// Both tops take the same pins. The salt, lane, peel, export and ring units are boxed in both, so
// their outputs are free, and the SRAM macros are cut. The miter ties the boxed outputs that the
// compared registers read to what the unit proofs show: the same access strobes from the ring, the
// same export activity and end-of-epoch take, and with D0_UNDER_TEST D0's peel_end one peel edge after
// B0's take. The ingress, filter, merge and register units run as they are, so the encoder's
// activity, the valid term and the peel busy state come from the real units of both sides. With
// D0_UNDER_TEST the copy is D0's top, whose root gates take gate_reset_q and whose encode enable and
// salt check read pipeline_active_q, registered one edge early. A step is one core cycle.
module d0_top_miter (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic [32:0]  ring_in,
  input logic         desc_valid,
  input logic [103:0] desc_key,
  input logic [13:0]  desc_len,
  input logic [3:0]   desc_flags,
  input logic         rec_ready,
  input logic         epoch_pulse,
  input logic [15:0]  scan_in
);

  fre_top u_reference (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .desc_valid  (desc_valid),
    .desc_key    (desc_key),
    .desc_len    (desc_len),
    .desc_flags  (desc_flags),
    .rec_valid   (),
    .rec_data    (),
    .rec_ready   (rec_ready),
    .epoch_pulse (epoch_pulse),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (),
    .ring_in     (ring_in),
    .ring_out    ()
  );

  under_test_fre_top u_test (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .desc_valid  (desc_valid),
    .desc_key    (desc_key),
    .desc_len    (desc_len),
    .desc_flags  (desc_flags),
    .rec_valid   (),
    .rec_data    (),
    .rec_ready   (rec_ready),
    .epoch_pulse (epoch_pulse),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (),
    .ring_in     (ring_in),
    .ring_out    ()
  );

  // The pin has been low since power-up, so both core reset synchronisers hold their reset at the start.
  logic started_q = 1'b0;

  always_ff @(posedge core_clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (u_reference.u_core_reset.stage1_q && u_reference.u_core_reset.stage2_q);
      assume (u_test.u_core_reset.stage1_q && u_test.u_core_reset.stage2_q);
    end
  end

  // boxed outputs, as the unit proofs relate them
  always_comb begin
    assume (u_test.access_write == u_reference.access_write);
    assume (u_test.access_read == u_reference.access_read);
    assume (u_test.access_address == u_reference.access_address);
    assume (u_test.access_data == u_reference.access_data);
    assume (u_test.export_active == u_reference.export_active);
`ifdef D0_UNDER_TEST
    assume (u_test.end_taken == u_reference.peel_end);
`else
    assume (u_test.peel_end == u_reference.peel_end);
`endif
  end

`ifdef D0_UNDER_TEST
  // B0's end-of-epoch take one peel edge later, cleared by the reset as in D0's export
  logic end_taken_last_q;

  always_ff @(posedge u_reference.clk_peel) begin
    end_taken_last_q <= !u_reference.core_rst && u_reference.peel_end;
  end

  // The take falls on a peel edge with the export active, which the facts proof shows on B0.
  always_comb begin
    if (started_q) assume (u_test.peel_end == end_taken_last_q);
    if (u_reference.peel_end) assume (u_reference.export_active && (u_reference.peel_enable_q || u_reference.core_rst));
  end
`endif

  // root gate enables, the gates' reset, the enable flops and the encoder's activity
  always_comb begin
    if (started_q) begin
`ifdef D0_UNDER_TEST
      assert ((u_test.encode_enable_q || u_test.gate_reset_q) == (u_reference.encode_enable_q || u_reference.core_rst));
      assert ((u_test.peel_enable_q || u_test.gate_reset_q) == (u_reference.peel_enable_q || u_reference.core_rst));
      assert (u_test.gate_reset_q == u_reference.core_rst);
      assert (u_test.pipeline_active_q == (u_reference.filter_active || u_reference.merge_active != 3'b000));
      assert (u_test.u_regs.pipeline_active_q == (u_reference.filter_active || u_reference.merge_active != 3'b000));
`endif
      assert (u_test.core_rst == u_reference.core_rst);
      assert (u_test.encode_enable_q == u_reference.encode_enable_q);
      assert (u_test.peel_enable_q == u_reference.peel_enable_q);
      assert (u_test.encoder_active == u_reference.encoder_active);
      assert (u_test.valid_term == u_reference.valid_term);
      assert (u_test.i0_valid == u_reference.i0_valid);
      assert (u_test.peel_busy == u_reference.peel_busy);
      assert (u_test.count_enable == u_reference.count_enable);
      assert (u_test.init_done == u_reference.init_done);
    end
  end

endmodule
