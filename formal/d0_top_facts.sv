// Facts Z, W, T, S, E and R of the D0 register stages, on B0's fre_top
//
// The salt, lane and ring units are boxed, so their outputs are free, and the SRAM macros are cut.
// The unit proofs of D0 take these facts as assumptions. Facts T and S are stated here as the lanes
// proof takes them, in terms of the lanes' scan read: a scan load takes the read issued two peel
// edges before, a removal starts only from a cell that the take stage loaded since the last reset,
// and no salt word changes while a scan read is in flight. The end-of-epoch take falls on a peel
// edge with the export active, which the top miter assumes. Each task asserts one
// group (FACT below), and FACT 0 asserts them all. A step is one core cycle.
module d0_top_facts #(
  parameter int FACT = 0
) (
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

  // The pin has been low since power-up, so the core reset synchroniser holds its reset at the start.
  logic started_q = 1'b0;

  always_ff @(posedge core_clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) assume (u_top.u_core_reset.stage1_q && u_top.u_core_reset.stage2_q);
  end

  // scan reads of the last two peel edges, which a reset drops, the sub-tables on those edges, a
  // pulse accepted on the last edge, and a take stage loaded since the last reset
  logic       issue_last_q;
  logic       issue_before_q;
  logic [1:0] table_last_q;
  logic [1:0] table_before_q;
  logic       loaded_q;
  logic       accept_last_q;

  always_ff @(posedge u_top.clk_peel) begin
    issue_last_q <= !u_top.core_rst && u_top.u_peel.issue_q;
    issue_before_q <= !u_top.core_rst && issue_last_q;
    table_last_q <= u_top.u_peel.table_q;
    table_before_q <= table_last_q;
    loaded_q <= !u_top.core_rst && (loaded_q || u_top.scan_load);
  end

  always_ff @(posedge core_clk) begin
    accept_last_q <= !u_top.core_rst && u_top.u_ingress.accept;
  end

  // end-of-epoch records in the export buffer and its output register
  logic       end_waiting;
  logic [2:0] end_records;

  always_comb begin
    end_records = {2'd0, u_top.u_export.rec_valid_q && u_top.u_export.rec_data_q[172:171] == 2'd2};
    for (int i = 0; i < 4; i++) begin
      if (2'(i - u_top.u_export.read_pointer_q) < u_top.u_export.count_q
          && u_top.u_export.entry_q[i][172:171] == 2'd2) begin
        end_records = end_records + 3'd1;
      end
    end
    end_waiting = end_records != 3'd0;
  end

  always_comb begin
    if (started_q) begin
      // Z: an edge that the encode gate holds back finds every valid of the encode pipeline low
      if ((FACT == 0 || FACT == 1) && !(u_top.encode_enable_q || u_top.core_rst)) begin
        assert (!u_top.i0_valid && !u_top.filter_active && u_top.merge_active == 3'b000);
      end

      // W: while the peel waits for the encoder, I0 holds no descriptor of the closed set. From the
      // accept to the end-of-epoch record the peel is busy, so the epoch stays the closed one plus one.
      if ((FACT == 0 || FACT == 2) && u_top.u_peel.state_q == 3'd1) begin
        assert (!(u_top.i0_valid && u_top.i0_set == u_top.u_peel.closed_epoch_q[0]));
      end

      // Invariants of the peel and the export buffer that W and S rest on. The peel leaves IDLE only
      // when busy, stays busy until its end-of-epoch record is taken, and has no read in flight outside
      // SCAN, so no salt write meets one.
      if (FACT == 0 || FACT == 2 || FACT == 4) begin
        if (u_top.u_peel.state_q inside {3'd1, 3'd2, 3'd3, 3'd4}) begin
          assert (u_top.u_ingress.peel_busy_q);
          assert (u_top.u_peel.closed_epoch_q == u_top.u_ingress.epoch_q - 8'd1);
          assert (!end_waiting);
        end
        if (end_waiting) assert (u_top.u_peel.state_q == 3'd5 && u_top.u_ingress.peel_busy_q);
        assert (end_records <= 3'd1);
        assert (u_top.u_peel.state_q <= 3'd5);
        assert (u_top.u_export.count_q <= 3'd4);
        assert (u_top.u_export.write_pointer_q == u_top.u_export.read_pointer_q + u_top.u_export.count_q[1:0]);
        if (u_top.u_peel.s1_valid_q && u_top.u_peel.s1_index_q == 7'd127) assert (!u_top.u_peel.issue_q);
        if (u_top.u_peel.s2_valid_q && u_top.u_peel.s2_index_q == 7'd127) begin
          assert (!u_top.u_peel.issue_q && !u_top.u_peel.s1_valid_q);
        end
        if (u_top.u_peel.s3_valid_q && u_top.u_peel.s3_index_q == 7'd127) begin
          assert (!u_top.u_peel.issue_q && !u_top.u_peel.s1_valid_q && !u_top.u_peel.s2_valid_q);
        end
        if (u_top.u_peel.state_q inside {3'd0, 3'd1, 3'd3, 3'd4, 3'd5}) begin
          assert (!u_top.u_peel.issue_q && !u_top.u_peel.s1_valid_q && !u_top.u_peel.s2_valid_q
                  && !u_top.u_peel.s3_valid_q);
        end
        if (u_top.u_peel.state_q inside {3'd0, 3'd5}) assert (!issue_last_q && !issue_before_q);
      end

      // T: a scan load takes the read issued two peel edges before, with the same sub-table since
      if (FACT == 0 || FACT == 3) begin
        if (u_top.scan_load) begin
          assert (issue_before_q);
          assert (u_top.u_peel.table_q == table_last_q && table_last_q == table_before_q);
        end
        if (u_top.removal_start) assert (loaded_q);
      end

      // S: no salt word changes on the edge that loads I1 with a counted descriptor, nor while a scan
      // read is in flight
      if ((FACT == 0 || FACT == 4) && u_top.salt_strobe) begin
        assert (!u_top.i0_valid);
        assert (!u_top.u_peel.issue_q && !issue_last_q && !issue_before_q);
      end

      // E: no pulse is accepted in the cycle after the epoch changed, so the incremented epoch is
      // ready
      if ((FACT == 0 || FACT == 5) && u_top.u_ingress.accept) begin
        assert (!accept_last_q);
        assert (u_top.u_ingress.epoch_next_q == u_top.u_ingress.epoch_q + 8'd1);
      end

      // The end-of-epoch take falls on a peel edge with the export active, so D0's export registers
      // it and the peel clock runs on the next edge too.
      if ((FACT == 0 || FACT == 7) && u_top.peel_end) begin
        assert (u_top.export_active && (u_top.peel_enable_q || u_top.core_rst));
      end

      // R: the sub-table in scan is 0, 1 or 2
      if (FACT == 0 || FACT == 6) assert (u_top.u_peel.table_q != 2'd3);
    end
  end

endmodule
