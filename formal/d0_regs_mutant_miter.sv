// D0's fre_regs against a copy with the salt data mutant, each with its own salt store, under the
// access rules
//
// Both copies see the same inputs. Everything that fre_top takes from fre_regs must match, the salt
// data only while the salt store's strobe copy is high, because the store uses it only then. D0's
// salt stores hold the strobe and word number themselves, so their copies are compared as registers.
`ifndef MUTANT_MODULE
`define MUTANT_MODULE fre_regs_mutant
`endif

module d0_regs_mutant_miter #(
  parameter int SALT_SLICE = 0
) (
  input logic        rst,
  input logic        rst_next,
  input logic        access_write,
  input logic        access_read,
  input logic [15:0] access_address,
  input logic [31:0] access_data,
  input logic [7:0]  epoch,
  input logic        peel_busy,
  input logic        peel_end,
  input logic [8:0]  peel_leftovers,
  input logic        pipeline_active_next,
  input logic        set_dirty,
  input logic        event_descriptor,
  input logic        event_new_flow,
  input logic        event_record,
  input logic        event_overrun,
  input logic [5:0]  event_corrected,
  input logic [5:0]  event_uncorrectable
);

  // A run over all 4,888 salt bits did not finish in 20 minutes, while one over 512 bits takes a
  // few seconds, so each run checks the 16 salt words of one slice.
  localparam int SALT_TOTAL = 4888;
  localparam int SALT_BASE = 512 * SALT_SLICE;
  localparam int SALT_BITS = SALT_TOTAL - SALT_BASE < 512 ? SALT_TOTAL - SALT_BASE : 512;

  if (SALT_BITS <= 0) begin : g_no_slice
    $error("SALT_SLICE %0d lies beyond the salt words", SALT_SLICE);
  end

  logic clk;
  logic first_step;
  logic started_q = 1'b0;
  logic settled_q = 1'b0;

  logic [31:0]          read_data [2];
  logic                 count_enable [2];
  logic                 init_done [2];
  logic [8:0]           pass_limit [2];
  logic                 clear_write_next [2];
  logic [6:0]           clear_index [2];
  logic                 salt_strobe_next [2];
  logic                 salt_word_load [2];
  logic [7:0]           salt_word_next [2];
  logic [31:0]          salt_data [2];
  logic [SALT_BITS-1:0] salt [2];

  // core clock, one step per phase
  formal_clocks u_clocks (
    .ring_clk   (1'b0),
    .core_rst_n (1'b0),
    .ring_rst_n (1'b0),
    .core_clk   (clk),
    .first_step (first_step)
  );

  // The core reset is asserted in the first cycle, as the handshake proof starts.
  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    settled_q <= started_q;
  end

  always_comb begin
    if (!started_q) assume (rst);
  end

  access_rules #(
    .ASSUME (1'b1)
  ) u_rules (
    .clk            (clk),
    .access_write   (access_write),
    .access_read    (access_read),
    .access_address (access_address),
    .access_data    (access_data)
  );

  fre_regs u_original (
    .clk                 (clk),
    .rst                 (rst),
    .rst_next            (rst_next),
    .access_write        (access_write),
    .access_read         (access_read),
    .access_address      (access_address),
    .access_data         (access_data),
    .read_data           (read_data[0]),
    .epoch               (epoch),
    .peel_busy           (peel_busy),
    .peel_end            (peel_end),
    .peel_leftovers      (peel_leftovers),
    .pipeline_active_next (pipeline_active_next),
    .set_dirty           (set_dirty),
    .event_descriptor    (event_descriptor),
    .event_new_flow      (event_new_flow),
    .event_record        (event_record),
    .event_overrun       (event_overrun),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .count_enable        (count_enable[0]),
    .init_done           (init_done[0]),
    .pass_limit          (pass_limit[0]),
    .clear_write_next    (clear_write_next[0]),
    .clear_index         (clear_index[0]),
    .salt_strobe_next    (salt_strobe_next[0]),
    .salt_word_load      (salt_word_load[0]),
    .salt_word_next      (salt_word_next[0]),
    .salt_data           (salt_data[0])
  );

  `MUTANT_MODULE u_mutant (
    .clk                 (clk),
    .rst                 (rst),
    .rst_next            (rst_next),
    .access_write        (access_write),
    .access_read         (access_read),
    .access_address      (access_address),
    .access_data         (access_data),
    .read_data           (read_data[1]),
    .epoch               (epoch),
    .peel_busy           (peel_busy),
    .peel_end            (peel_end),
    .peel_leftovers      (peel_leftovers),
    .pipeline_active_next (pipeline_active_next),
    .set_dirty           (set_dirty),
    .event_descriptor    (event_descriptor),
    .event_new_flow      (event_new_flow),
    .event_record        (event_record),
    .event_overrun       (event_overrun),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .count_enable        (count_enable[1]),
    .init_done           (init_done[1]),
    .pass_limit          (pass_limit[1]),
    .clear_write_next    (clear_write_next[1]),
    .clear_index         (clear_index[1]),
    .salt_strobe_next    (salt_strobe_next[1]),
    .salt_word_load      (salt_word_load[1]),
    .salt_word_next      (salt_word_next[1]),
    .salt_data           (salt_data[1])
  );

  // salt words of this slice, one store for each copy
  for (genvar copy = 0; copy < 2; copy++) begin : g_salt
    fre_salt #(
      .BASE (SALT_BASE),
      .BITS (SALT_BITS)
    ) u_salt (
      .clk          (clk),
      .test_enable  (1'b0),
      .strobe_next  (salt_strobe_next[copy]),
      .word_load    (salt_word_load[copy]),
      .word_next    (salt_word_next[copy]),
      .write_data   (salt_data[copy]),
      .salt         (salt[copy])
    );
  end

  // outputs to the rest of fre_top
  always_comb begin
    assert (read_data[0] == read_data[1]);
    assert (count_enable[0] == count_enable[1]);
    assert (init_done[0] == init_done[1]);
    assert (pass_limit[0] == pass_limit[1]);
    assert (clear_write_next[0] == clear_write_next[1]);
    assert (clear_index[0] == clear_index[1]);
    assert (salt_strobe_next[0] == salt_strobe_next[1]);
    assert (salt_word_load[0] == salt_word_load[1]);
    assert (salt_word_next[0] == salt_word_next[1]);
    if (g_salt[0].u_salt.salt_strobe_q) assert (salt_data[0] == salt_data[1]);
    assert (salt[0] == salt[1]);
  end

  // Register pairs. The copies start from one arbitrary state and must keep every register equal
  // but the salt data, which also makes the induction start from matching copies.
  logic registers_match;

  assign registers_match =
    u_original.enable_q == u_mutant.enable_q &&
    u_original.count_enable_q == u_mutant.count_enable_q &&
    u_original.pass_limit_q == u_mutant.pass_limit_q &&
    u_original.salt_error_q == u_mutant.salt_error_q &&
    u_original.leftovers_q == u_mutant.leftovers_q &&
    u_original.leftover_seen_q == u_mutant.leftover_seen_q &&
    u_original.clearing_q == u_mutant.clearing_q &&
    u_original.clear_index_q == u_mutant.clear_index_q &&
    u_original.init_done_q == u_mutant.init_done_q &&
    u_original.pipeline_active_q == u_mutant.pipeline_active_q &&
    g_salt[0].u_salt.salt_strobe_q == g_salt[1].u_salt.salt_strobe_q &&
    g_salt[0].u_salt.salt_word_q == g_salt[1].u_salt.salt_word_q &&
    u_original.descriptor_q == u_mutant.descriptor_q &&
    u_original.new_flow_q == u_mutant.new_flow_q &&
    u_original.record_q == u_mutant.record_q &&
    u_original.overrun_q == u_mutant.overrun_q &&
    u_original.corrected_q == u_mutant.corrected_q &&
    u_original.uncorrectable_q == u_mutant.uncorrectable_q &&
    u_original.desc_count_q == u_mutant.desc_count_q &&
    u_original.new_flow_count_q == u_mutant.new_flow_count_q &&
    u_original.record_count_q == u_mutant.record_count_q &&
    u_original.overrun_count_q == u_mutant.overrun_count_q &&
    u_original.corrected_count_q == u_mutant.corrected_count_q &&
    u_original.uncorrectable_count_q == u_mutant.uncorrectable_count_q;

  always_comb begin
    if (first_step) begin
      assume (registers_match);
      assume (u_original.salt_data_q == u_mutant.salt_data_q);
      assume (salt[0] == salt[1]);
    end
    assert (registers_match);
  end

  // A salt write after reset reaches the store, and the salt data registers of the copies do differ.
  always_comb begin
    cover (settled_q && g_salt[0].u_salt.salt_strobe_q);
    cover (salt_data[0] != salt_data[1]);
  end

endmodule
