// fre_top with its encoder front end, and the facts that make three sign-off mutants equal to it
//
// The salt, peel, export and ring units are boxed, so their outputs are free. The first fact is
// that the filter pipeline never holds a descriptor that the merge pipelines do not also hold, so
// encoder_active is the same without filter_active. The second is that a copy of the I0 valid
// register without its reset, as the mutant has it, differs from the real one only in cycles in
// which the core reset is still asserted. The third is the same for the I1 valid of merge unit 2.
module encoder_proof #(
  parameter bit DROP_MERGE = 1'b0,
  parameter bit INGRESS_COPY = 1'b1
) (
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

  // encoder_active without filter_active (DROP_MERGE drops the merge term instead, which must fail)
  logic active_kept;

  assign active_kept = DROP_MERGE ? u_top.i0_valid || u_top.filter_active : u_top.i0_valid || (|u_top.merge_active);

  always_comb begin
    if (powered_q) assert (u_top.encoder_active == active_kept);
  end

  // I0 valid without its reset, from the same start
  logic valid_copy_q;

  always_ff @(posedge core_clk) begin
    valid_copy_q <= u_top.valid_term;
  end

  always_comb begin
    if (first_step) assume (valid_copy_q == u_top.i0_valid);
    if (INGRESS_COPY) assert (u_top.core_rst || valid_copy_q == u_top.i0_valid);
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
