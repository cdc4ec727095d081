// D0's fre_top with its encoder front end, and the facts of the encoder proof on D0's registers
//
// The salt, peel, export and ring units are boxed, so their outputs are free. D0 registers the
// encoder's activity in pipeline_active_q from the units' next state. The first fact is that the same
// register without the filter's term equals it, so the filter pipeline never holds a descriptor that
// the merge pipelines do not also hold. The second and third are B0's: copies of the I0 valid and of
// the I1 valid of merge unit 2 without their reset differ from the real registers only in cycles in
// which the core reset is still asserted.
module d0_encoder_proof (
  input logic         ring_clk,
  input logic         core_rst_n,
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

  logic core_clk;
  logic first_step;

  formal_clocks u_clocks (
    .ring_clk   (ring_clk),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .core_clk   (core_clk),
    .first_step (first_step)
  );

  fre_top u_top (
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

  // The pins have been low since power-up, so every synchroniser holds its reset at the start.
  always_comb begin
    if (first_step) begin
      assume (u_top.u_core_reset.stage1_q && u_top.u_core_reset.stage2_q);
      assume (u_top.u_ring_reset.stage1_q && u_top.u_ring_reset.stage2_q);
      assume (u_top.u_core_reset_ring.stage1_q && u_top.u_core_reset_ring.stage2_q);
    end
  end

  // out of the power-up reset
  logic powered_q = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!u_top.core_rst) powered_q <= 1'b1;
  end

  // pipeline_active_q without the filter's term
  logic merge_active_q;

  always_ff @(posedge core_clk) begin
    if (u_top.core_rst) begin
      merge_active_q <= 1'b0;
    end else begin
      merge_active_q <= |u_top.merge_active_next;
    end
  end

  always_comb begin
    if (powered_q) assert (u_top.encoder_active == (u_top.i0_valid || merge_active_q));
  end

  // I0 valid without its reset, from the same start
  logic valid_copy_q;

  always_ff @(posedge core_clk) begin
    valid_copy_q <= u_top.valid_term;
  end

  always_comb begin
    if (first_step) assume (valid_copy_q == u_top.i0_valid);
    assert (u_top.core_rst || valid_copy_q == u_top.i0_valid);
  end

  // I1 valid of merge unit 2 without its reset, on its own gated clock
  logic merge_copy_q;

  always_ff @(posedge u_top.u_merge2.clk_encode) begin
    merge_copy_q <= u_top.u_merge2.i0_valid;
  end

  always_comb begin
    if (first_step) assume (merge_copy_q == u_top.u_merge2.i1_valid_q);
    assert (u_top.core_rst || merge_copy_q == u_top.u_merge2.i1_valid_q);
  end

  always_comb begin
    cover (powered_q && u_top.u_filter.new_valid && u_top.i0_valid);
    cover (powered_q && u_top.core_rst && valid_copy_q != u_top.i0_valid);
    cover (powered_q && u_top.core_rst && merge_copy_q != u_top.u_merge2.i1_valid_q);
  end

endmodule
