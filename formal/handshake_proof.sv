// fre_top with its reset synchronisers, ring node and handshake, and the access rules asserted
//
// The encoder, peel, export, salt and register units are boxed, so their outputs are free. Only
// the ring path is modelled, and every access strobe that fre_cdc gives fre_regs is checked. Copies
// of the transfer registers that also load at extra ring edges, as three sign-off mutants do, must
// equal the real ones whenever the core issues an access.
module handshake_proof #(
  parameter bit TRANSFER_COPIES = 1'b1,
  parameter bit DATA_ANY_EDGE = 1'b0
) (
  input logic         ring_clk,
  input logic         address_extra_load,
  input logic         reset_extra_load,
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

  // Every header on the ring is followed by its data word.
  logic header_q;

  always_ff @(posedge ring_clk) begin
    header_q <= ring_in[32];
  end

  always_comb begin
    if (header_q) assume (!ring_in[32]);
  end

  access_rules #(
    .ASSUME (1'b0)
  ) u_rules (
    .clk            (core_clk),
    .access_write   (u_top.access_write),
    .access_read    (u_top.access_read),
    .access_address (u_top.access_address),
    .access_data    (u_top.access_data)
  );

  // out of the power-up reset
  logic powered_q = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!u_top.core_rst) powered_q <= 1'b1;
  end

  // Transfer registers with extra loads. The address copy may load at any ring edge. The write flag
  // and data copies may also load when the start term without its reset gates is high, which is
  // where the mutants that drop those gates load. DATA_ANY_EDGE lets the data copy load at any ring
  // edge, which must fail. The start state of issue_q is free, so the copies are checked only after
  // the power-up reset. The fast ring case leaves them out, so that it fails on the access rules.
  logic        write_copy_q;
  logic [15:0] address_copy_q;
  logic [31:0] data_copy_q;
  logic        ungated_start;

  assign ungated_start = u_top.u_ring.write_data_q || u_top.u_ring.start_fetch;

  always_ff @(posedge ring_clk) begin
    if (u_top.transfer_start || (reset_extra_load && ungated_start)) begin
      write_copy_q <= u_top.transfer_write;
    end
    if (u_top.transfer_start || address_extra_load) begin
      address_copy_q <= u_top.transfer_address;
    end
    if (u_top.transfer_start || (reset_extra_load && (ungated_start || DATA_ANY_EDGE))) begin
      data_copy_q <= u_top.transfer_data;
    end
  end

  always_comb begin
    if (first_step) begin
      assume (write_copy_q == u_top.u_cdc.write_q);
      assume (address_copy_q == u_top.u_cdc.address_q);
      assume (data_copy_q == u_top.u_cdc.data_q);
    end
    if (TRANSFER_COPIES && powered_q && u_top.u_cdc.issue_q) begin
      assert (write_copy_q == u_top.u_cdc.write_q);
      assert (address_copy_q == u_top.u_cdc.address_q);
      assert (data_copy_q == u_top.u_cdc.data_q);
    end
  end

  // Accesses after the power-up reset can be reached, and so can one of a transfer started after a
  // ring reset that cut the previous transfer short.
  logic interrupted_q = 1'b0;
  logic restarted_q = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (powered_q && u_top.ring_rst && !u_top.transfer_idle) interrupted_q <= 1'b1;
    if (interrupted_q && u_top.transfer_start) restarted_q <= 1'b1;
  end

  always_comb begin
    cover (powered_q && u_top.access_write);
    cover (powered_q && u_top.access_read);
    cover (restarted_q && u_top.access_write);
  end

endmodule
