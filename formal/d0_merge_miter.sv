// B0's fre_merge against the renamed copy under test, on the same inputs from the end of the first reset
//
// Both units take the same root clocks, salts and read data, and the SRAM macros are cut. Inputs come
// from flops on the core clock, as in fre_top. With D0_UNDER_TEST defined, the copy is D0's unit, which
// hashes partial sums made at I1, takes the peel's and the clear's terms one edge early and gives its
// activity and pending sets one edge early. The miter holds B0's terms in flops of the clock that makes
// them in fre_top (the peel clock for the peel's, the core clock for the clear's and the pending sets).
// A step is one core cycle, because the script turns both root gates into clock enables.
//
// The checks fall into groups, each a task of its own: the pipeline (valids, stage pairs and copies),
// the decoded cells, each field of the cells of the loop and the history (key with the poison flags,
// flow count, packets, bytes), the whole U cell, the encoded write data and the unit's outputs. A task
// asserts its group, assumes the groups before it and leaves out the groups after it. No group needs a
// later one, so each group is proved an invariant in turn. CHECK 0 asserts all groups at once.
`define D0_MERGE_CHECK(group, condition) \
  if (CHECK == 0 || CHECK == (group)) assert (condition); \
  else if ((group) < CHECK) assume (condition);

module d0_merge_miter #(
  parameter int CHECK = 0
) (
  input logic          core_clk,
  input logic          rst,
  input logic          encode_enable,
  input logic          peel_enable,
  input logic          i0_valid,
  input logic [103:0]  i0_key,
  input logic [13:0]   i0_len,
  input logic          i0_set,
  input logic          salt_write,
  input logic [727:0]  salt_data,
  input logic          new_flow,
  input logic          new_valid,
  input logic          peel_set_next,
  input logic          peel_read_next,
  input logic [6:0]    peel_read_index,
  input logic          peel_write_next,
  input logic [6:0]    peel_write_index,
  input logic [170:0]  peel_write_cell,
  input logic          clear_write_next,
  input logic [6:0]    clear_index
);

  // input flops and the salt words
  logic          rst_q;
  logic          encode_enable_q;
  logic          peel_enable_q;
  logic          i0_valid_q;
  logic [103:0]  i0_key_q;
  logic [13:0]   i0_len_q;
  logic          i0_set_q;
  logic [727:0]  salt_q;
  logic          new_flow_q;
  logic          new_valid_q;
  logic          peel_set_next_q;
  logic          peel_read_next_q;
  logic [6:0]    peel_read_index_q;
  logic          peel_write_next_q;
  logic [6:0]    peel_write_index_q;
  logic [170:0]  peel_write_cell_q;
  logic          clear_write_next_q;
  logic [6:0]    clear_index_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst;
    encode_enable_q <= encode_enable;
    peel_enable_q <= peel_enable;
    i0_valid_q <= i0_valid;
    i0_key_q <= i0_key;
    i0_len_q <= i0_len;
    i0_set_q <= i0_set;
    if (salt_write) salt_q <= salt_data;
    new_flow_q <= new_flow;
    new_valid_q <= new_valid;
    peel_set_next_q <= peel_set_next;
    peel_read_next_q <= peel_read_next;
    peel_read_index_q <= peel_read_index;
    peel_write_next_q <= peel_write_next;
    peel_write_index_q <= peel_write_index;
    peel_write_cell_q <= peel_write_cell;
    clear_write_next_q <= clear_write_next;
    clear_index_q <= clear_index;
  end

  // root gates, forced open by the reset as in fre_top
  logic clk_encode;
  logic clk_peel;

  fre_icg u_gate_encode (
    .clk         (core_clk),
    .enable      (encode_enable_q || rst_q),
    .test_enable (1'b0),
    .gated_clk   (clk_encode)
  );

  fre_icg u_gate_peel (
    .clk         (core_clk),
    .enable      (peel_enable_q || rst_q),
    .test_enable (1'b0),
    .gated_clk   (clk_peel)
  );

  // B0's peel terms come from flops of the peel clock, its clear term from one of the core clock.
  logic peel_set_q;
  logic peel_read_q;
  logic peel_write_q;
  logic clear_write_q;

  always_ff @(posedge clk_peel) begin
    peel_set_q <= peel_set_next_q;
    peel_read_q <= peel_read_next_q;
    peel_write_q <= peel_write_next_q;
  end

  always_ff @(posedge core_clk) begin
    clear_write_q <= clear_write_next_q;
  end

  // check groups
  localparam int PIPELINE = 1;
  localparam int DECODE = 2;
  localparam int KEY = 3;
  localparam int COUNT = 4;
  localparam int PACKETS = 5;
  localparam int BYTES = 6;
  localparam int CELL = 7;
  localparam int CODE = 8;
  localparam int OUTPUTS = 9;

  // first reset, two core edges at least
  logic [1:0] edges_q = 2'd0;
  logic       compare;
  logic       settled;

  always_ff @(posedge core_clk) begin
    if (edges_q != 2'd2) edges_q <= edges_q + 2'd1;
  end

  assign compare = edges_q == 2'd2;
  assign settled = edges_q != 2'd0;

  always_comb begin
    if (!compare) assume (rst_q);
  end

  logic [170:0] peel_read_cell [2];
  logic         peel_read_corrected [2];
  logic         peel_read_uncorrectable [2];
  logic         active [2];
  logic [1:0]   pending_set [2];
  logic         event_corrected [2];
  logic         event_uncorrectable [2];

  fre_merge u_reference (
    .clk                     (core_clk),
    .clk_encode              (clk_encode),
    .clk_peel                (clk_peel),
    .rst                     (rst_q),
    .test_enable             (1'b0),
    .i0_valid                (i0_valid_q),
    .i0_key                  (i0_key_q),
    .i0_len                  (i0_len_q),
    .i0_set                  (i0_set_q),
    .salt                    (salt_q),
    .new_flow                (new_flow_q),
    .new_valid               (new_valid_q),
    .peel_set                (peel_set_q),
    .peel_read               (peel_read_q),
    .peel_read_index         (peel_read_index_q),
    .peel_read_cell          (peel_read_cell[0]),
    .peel_read_corrected     (peel_read_corrected[0]),
    .peel_read_uncorrectable (peel_read_uncorrectable[0]),
    .peel_write              (peel_write_q),
    .peel_write_index        (peel_write_index_q),
    .peel_write_cell         (peel_write_cell_q),
    .clear_write             (clear_write_q),
    .clear_index             (clear_index_q),
    .active                  (active[0]),
    .pending_set             (pending_set[0]),
    .event_corrected         (event_corrected[0]),
    .event_uncorrectable     (event_uncorrectable[0])
  );

`ifdef D0_UNDER_TEST
  logic       active_next;
  logic [1:0] pending_next;
`endif

  /* verilator lint_off PINCONNECTEMPTY */
  under_test_fre_merge u_test (
    .clk                     (core_clk),
    .clk_encode              (clk_encode),
    .clk_peel                (clk_peel),
    .rst                     (rst_q),
    .test_enable             (1'b0),
    .i0_valid                (i0_valid_q),
    .i0_key                  (i0_key_q),
    .i0_len                  (i0_len_q),
    .i0_set                  (i0_set_q),
    .salt                    (salt_q),
    .new_flow                (new_flow_q),
    .new_valid               (new_valid_q),
    .peel_set                (peel_set_q),
`ifdef D0_UNDER_TEST
    .peel_set_next           (peel_set_next_q),
    .peel_read_next          (peel_read_next_q),
`else
    .peel_read               (peel_read_q),
`endif
    .peel_read_index         (peel_read_index_q),
    .peel_read_cell          (peel_read_cell[1]),
    .peel_read_corrected     (peel_read_corrected[1]),
    .peel_read_uncorrectable (peel_read_uncorrectable[1]),
`ifdef D0_UNDER_TEST
    .peel_raw_key            (),
    .peel_read_syndrome      (),
    .peel_read_parity        (),
    .peel_write_next         (peel_write_next_q),
`else
    .peel_write              (peel_write_q),
`endif
    .peel_write_index        (peel_write_index_q),
    .peel_write_cell         (peel_write_cell_q),
`ifdef D0_UNDER_TEST
    .clear_write_next        (clear_write_next_q),
`else
    .clear_write             (clear_write_q),
`endif
    .clear_index             (clear_index_q),
`ifdef D0_UNDER_TEST
    .active_next             (active_next),
    .pending_next            (pending_next),
`else
    .active                  (active[1]),
    .pending_set             (pending_set[1]),
`endif
    .event_corrected         (event_corrected[1]),
    .event_uncorrectable     (event_uncorrectable[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifdef D0_UNDER_TEST
  // the top's pipeline_active_q and the peel's encode_pending_q, on the ungated clock
  logic       pipeline_active_q;
  logic [1:0] encode_pending_q;

  always_ff @(posedge core_clk) begin
    pipeline_active_q <= !rst_q && active_next;
    encode_pending_q <= pending_next;
  end

  assign active[1] = pipeline_active_q;
  assign pending_set[1] = encode_pending_q;
`endif

  // Fact Z: an edge that the encode gate holds back finds no descriptor in I0 or the unit.
  always_comb begin
    if (!(encode_enable_q || rst_q)) assume (!i0_valid_q && !active[0]);
  end

  // Fact S: no salt word changes on the edge that loads I1 with a counted descriptor.
  always_comb begin
    if (salt_write) assume (!i0_valid_q);
  end

  // Read data is shared.
  always_comb begin
    assume (u_test.u_ram_a0.read_data == u_reference.u_ram_a0.read_data);
    assume (u_test.u_ram_a1.read_data == u_reference.u_ram_a1.read_data);
    assume (u_test.u_ram_a2.read_data == u_reference.u_ram_a2.read_data);
    assume (u_test.u_ram_b0.read_data == u_reference.u_ram_b0.read_data);
    assume (u_test.u_ram_b1.read_data == u_reference.u_ram_b1.read_data);
    assume (u_test.u_ram_b2.read_data == u_reference.u_ram_b2.read_data);
  end

  // SRAM ports: enables, and addresses and data where enabled. Macros 0 to 2 are set A, 3 to 5 set B.
  logic [5:0]  read_enable [2];
  logic [6:0]  read_addr [2][6];
  logic [5:0]  write_enable [2];
  logic [6:0]  write_addr [2][6];
  logic [63:0] write_data [2][6];

  assign read_enable[0] = {u_reference.u_ram_b2.read_enable, u_reference.u_ram_b1.read_enable,
                           u_reference.u_ram_b0.read_enable, u_reference.u_ram_a2.read_enable,
                           u_reference.u_ram_a1.read_enable, u_reference.u_ram_a0.read_enable};
  assign read_enable[1] = {u_test.u_ram_b2.read_enable, u_test.u_ram_b1.read_enable,
                           u_test.u_ram_b0.read_enable, u_test.u_ram_a2.read_enable,
                           u_test.u_ram_a1.read_enable, u_test.u_ram_a0.read_enable};
  assign write_enable[0] = {u_reference.u_ram_b2.write_enable, u_reference.u_ram_b1.write_enable,
                            u_reference.u_ram_b0.write_enable, u_reference.u_ram_a2.write_enable,
                            u_reference.u_ram_a1.write_enable, u_reference.u_ram_a0.write_enable};
  assign write_enable[1] = {u_test.u_ram_b2.write_enable, u_test.u_ram_b1.write_enable,
                            u_test.u_ram_b0.write_enable, u_test.u_ram_a2.write_enable,
                            u_test.u_ram_a1.write_enable, u_test.u_ram_a0.write_enable};
  assign read_addr[0] = '{u_reference.u_ram_a0.read_addr, u_reference.u_ram_a1.read_addr,
                          u_reference.u_ram_a2.read_addr, u_reference.u_ram_b0.read_addr,
                          u_reference.u_ram_b1.read_addr, u_reference.u_ram_b2.read_addr};
  assign read_addr[1] = '{u_test.u_ram_a0.read_addr, u_test.u_ram_a1.read_addr,
                          u_test.u_ram_a2.read_addr, u_test.u_ram_b0.read_addr,
                          u_test.u_ram_b1.read_addr, u_test.u_ram_b2.read_addr};
  assign write_addr[0] = '{u_reference.u_ram_a0.write_addr, u_reference.u_ram_a1.write_addr,
                           u_reference.u_ram_a2.write_addr, u_reference.u_ram_b0.write_addr,
                           u_reference.u_ram_b1.write_addr, u_reference.u_ram_b2.write_addr};
  assign write_addr[1] = '{u_test.u_ram_a0.write_addr, u_test.u_ram_a1.write_addr,
                           u_test.u_ram_a2.write_addr, u_test.u_ram_b0.write_addr,
                           u_test.u_ram_b1.write_addr, u_test.u_ram_b2.write_addr};
  assign write_data[0] = '{u_reference.u_ram_a0.write_data, u_reference.u_ram_a1.write_data,
                           u_reference.u_ram_a2.write_data, u_reference.u_ram_b0.write_data,
                           u_reference.u_ram_b1.write_data, u_reference.u_ram_b2.write_data};
  assign write_data[1] = '{u_test.u_ram_a0.write_data, u_test.u_ram_a1.write_data,
                           u_test.u_ram_a2.write_data, u_test.u_ram_b0.write_data,
                           u_test.u_ram_b1.write_data, u_test.u_ram_b2.write_data};

  always_comb begin
    if (compare) begin
      `D0_MERGE_CHECK(OUTPUTS, read_enable[0] == read_enable[1])
      `D0_MERGE_CHECK(OUTPUTS, write_enable[0] == write_enable[1])
      for (int m = 0; m < 6; m++) begin
        if (read_enable[0][m]) begin
          `D0_MERGE_CHECK(OUTPUTS, read_addr[0][m] == read_addr[1][m])
        end
        if (write_enable[0][m]) begin
          `D0_MERGE_CHECK(OUTPUTS, write_addr[0][m] == write_addr[1][m])
          `D0_MERGE_CHECK(OUTPUTS, write_data[0][m] == write_data[1][m])
        end
      end
    end
  end

  // Peel outputs, events and status. The pending sets are compared from the second edge after a
  // reset edge, because D0's copy of the next state has no reset, and the peel reads it only in
  // WAIT_ENCODE, which a reset leaves.
  logic reset_edge_q;

  always_ff @(posedge core_clk) begin
    reset_edge_q <= rst_q;
  end

  always_comb begin
    if (compare) begin
      `D0_MERGE_CHECK(OUTPUTS, peel_read_cell[0] == peel_read_cell[1])
      `D0_MERGE_CHECK(OUTPUTS, peel_read_corrected[0] == peel_read_corrected[1])
      `D0_MERGE_CHECK(OUTPUTS, peel_read_uncorrectable[0] == peel_read_uncorrectable[1])
      `D0_MERGE_CHECK(OUTPUTS, event_corrected[0] == event_corrected[1])
      `D0_MERGE_CHECK(OUTPUTS, event_uncorrectable[0] == event_uncorrectable[1])
      `D0_MERGE_CHECK(OUTPUTS, active[0] == active[1])
      if (!reset_edge_q) begin
        `D0_MERGE_CHECK(OUTPUTS, pending_set[0] == pending_set[1])
      end
    end
  end

  // Stage pairs. Each stage is compared where its valid is set, because a stage without a descriptor
  // may hold anything, and D0's hash of an uncounted key may differ from B0's. The pairs and copies
  // hold from the first reset edge on, which lets the induction close in one step, and the peel's
  // decoded cell from the second.
`ifdef D0_UNDER_TEST
  // D0's I1 partials of B0's I1 key: for each of eight groups of 13 key bits, the 7 index bits
  localparam int PARTIALS = 8;
  localparam int PARTIAL_BITS = 104 / PARTIALS;

  logic [PARTIALS*7-1:0] i1_partial;

  always_comb begin
    for (int g = 0; g < PARTIALS; g++) begin
      for (int j = 0; j < 7; j++) begin
        i1_partial[7 * g + j] = 1'b0;
        for (int i = 0; i < PARTIAL_BITS; i++) begin
          i1_partial[7 * g + j] ^= u_reference.i1_key_q[PARTIAL_BITS * g + i]
                                   & salt_q[7 * (PARTIAL_BITS * g + i) + j];
        end
      end
    end
  end
`endif

  always_comb begin
    if (settled) begin
      `D0_MERGE_CHECK(PIPELINE, u_test.i1_valid_q == u_reference.i1_valid_q)
      `D0_MERGE_CHECK(PIPELINE, u_test.h_valid_q == u_reference.h_valid_q)
      `D0_MERGE_CHECK(PIPELINE, u_test.r_valid_q == u_reference.r_valid_q)
      `D0_MERGE_CHECK(PIPELINE, u_test.d_valid_q == u_reference.d_valid_q)
      `D0_MERGE_CHECK(PIPELINE, u_test.u_valid_q == u_reference.u_valid_q)
      `D0_MERGE_CHECK(PIPELINE, u_test.e_valid_q == u_reference.e_valid_q)
      `D0_MERGE_CHECK(PIPELINE, u_test.fwd3_valid_q == u_reference.fwd3_valid_q)
      if (u_reference.i1_valid_q) begin
        `D0_MERGE_CHECK(PIPELINE, u_test.i1_key_q == u_reference.i1_key_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.i1_len_q == u_reference.i1_len_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.i1_set_q == u_reference.i1_set_q)
`ifdef D0_UNDER_TEST
        `D0_MERGE_CHECK(PIPELINE, u_test.i1_partial_q == i1_partial)
`endif
        `D0_MERGE_CHECK(PIPELINE, u_test.hash == u_reference.hash)
      end
      if (u_reference.h_valid_q) begin
        `D0_MERGE_CHECK(PIPELINE, u_test.h_index_q == u_reference.h_index_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.h_key_q == u_reference.h_key_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.h_len_q == u_reference.h_len_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.h_set_q == u_reference.h_set_q)
      end
      if (u_reference.r_valid_q) begin
        for (int w = 0; w < 3; w++) begin
          `D0_MERGE_CHECK(PIPELINE, u_test.merge_word[w] == u_reference.merge_word[w])
        end
        `D0_MERGE_CHECK(PIPELINE, u_test.r_index_q == u_reference.r_index_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.r_key_q == u_reference.r_key_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.r_len_q == u_reference.r_len_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.r_set_q == u_reference.r_set_q)
      end
      if (u_reference.d_valid_q) begin
        `D0_MERGE_CHECK(PIPELINE, u_test.d_index_q == u_reference.d_index_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.d_key_q == u_reference.d_key_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.d_len_q == u_reference.d_len_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.d_set_q == u_reference.d_set_q)
        `D0_MERGE_CHECK(DECODE, u_test.d_cell_q == u_reference.d_cell_q)
        `D0_MERGE_CHECK(DECODE, u_test.d_corrected_q == u_reference.d_corrected_q)
        `D0_MERGE_CHECK(DECODE, u_test.d_uncorrectable_q == u_reference.d_uncorrectable_q)
`ifndef D0_UNDER_TEST
        `D0_MERGE_CHECK(PIPELINE, u_test.d_hit_q == u_reference.d_hit_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.d_miss_q == u_reference.d_miss_q)
`endif
      end
      // A forwarding hit names an entry that holds a descriptor.
      if (u_reference.d_valid_q) begin
        if (u_reference.d_hit_q[0]) `D0_MERGE_CHECK(PIPELINE, u_reference.u_valid_q)
        if (u_reference.d_hit_q[1]) `D0_MERGE_CHECK(PIPELINE, u_reference.e_valid_q)
        if (u_reference.d_hit_q[2]) `D0_MERGE_CHECK(PIPELINE, u_reference.fwd3_valid_q)
        if (u_reference.d_hit_q[3]) `D0_MERGE_CHECK(PIPELINE, u_reference.fwd4_valid_q)
      end
      if (u_reference.u_valid_q) begin
        `D0_MERGE_CHECK(PIPELINE, u_test.u_index_q == u_reference.u_index_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.u_set_q == u_reference.u_set_q)
        `D0_MERGE_CHECK(KEY, u_test.u_cell_q[103:0] == u_reference.u_cell_q[103:0])
        `D0_MERGE_CHECK(COUNT, u_test.u_cell_q[111:104] == u_reference.u_cell_q[111:104])
        `D0_MERGE_CHECK(PACKETS, u_test.u_cell_q[135:112] == u_reference.u_cell_q[135:112])
        `D0_MERGE_CHECK(BYTES, u_test.u_cell_q[170:136] == u_reference.u_cell_q[170:136])
        `D0_MERGE_CHECK(CELL, u_test.u_cell_q == u_reference.u_cell_q)
        `D0_MERGE_CHECK(KEY, u_test.u_poison_q == u_reference.u_poison_q)
      end
      if (u_reference.e_valid_q) begin
        `D0_MERGE_CHECK(PIPELINE, u_test.e_index_q == u_reference.e_index_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.e_set_q == u_reference.e_set_q)
        `D0_MERGE_CHECK(KEY, u_test.e_cell_q[103:0] == u_reference.e_cell_q[103:0])
        `D0_MERGE_CHECK(COUNT, u_test.e_cell_q[111:104] == u_reference.e_cell_q[111:104])
        `D0_MERGE_CHECK(PACKETS, u_test.e_cell_q[135:112] == u_reference.e_cell_q[135:112])
        `D0_MERGE_CHECK(BYTES, u_test.e_cell_q[170:136] == u_reference.e_cell_q[170:136])
        `D0_MERGE_CHECK(KEY, u_test.e_poison_q == u_reference.e_poison_q)
        for (int w = 0; w < 3; w++) begin
          `D0_MERGE_CHECK(CODE, u_test.e_code_q[w] == u_reference.e_code_q[w])
        end
      end
      if (u_reference.fwd3_valid_q) begin
        `D0_MERGE_CHECK(PIPELINE, u_test.fwd3_index_q == u_reference.fwd3_index_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.fwd3_set_q == u_reference.fwd3_set_q)
        `D0_MERGE_CHECK(KEY, u_test.fwd3_cell_q[103:0] == u_reference.fwd3_cell_q[103:0])
        `D0_MERGE_CHECK(COUNT, u_test.fwd3_cell_q[111:104] == u_reference.fwd3_cell_q[111:104])
        `D0_MERGE_CHECK(PACKETS, u_test.fwd3_cell_q[135:112] == u_reference.fwd3_cell_q[135:112])
        `D0_MERGE_CHECK(BYTES, u_test.fwd3_cell_q[170:136] == u_reference.fwd3_cell_q[170:136])
        `D0_MERGE_CHECK(KEY, u_test.fwd3_poison_q == u_reference.fwd3_poison_q)
      end
      if (u_reference.fwd4_valid_q) begin
        `D0_MERGE_CHECK(KEY, u_test.fwd4_cell_q[103:0] == u_reference.fwd4_cell_q[103:0])
        `D0_MERGE_CHECK(COUNT, u_test.fwd4_cell_q[111:104] == u_reference.fwd4_cell_q[111:104])
        `D0_MERGE_CHECK(PACKETS, u_test.fwd4_cell_q[135:112] == u_reference.fwd4_cell_q[135:112])
        `D0_MERGE_CHECK(BYTES, u_test.fwd4_cell_q[170:136] == u_reference.fwd4_cell_q[170:136])
        `D0_MERGE_CHECK(KEY, u_test.fwd4_poison_q == u_reference.fwd4_poison_q)
      end
`ifdef D0_UNDER_TEST
      `D0_MERGE_CHECK(PIPELINE, u_test.merge_read_a_q == (u_reference.h_valid_q && !u_reference.h_set_q))
      `D0_MERGE_CHECK(PIPELINE, u_test.merge_read_b_q == (u_reference.h_valid_q && u_reference.h_set_q))
      `D0_MERGE_CHECK(PIPELINE, u_test.peel_read_a_q == (peel_read_q && !peel_set_q))
      `D0_MERGE_CHECK(PIPELINE, u_test.peel_read_b_q == (peel_read_q && peel_set_q))
      `D0_MERGE_CHECK(PIPELINE, u_test.peel_write_a_q == (peel_write_q && !peel_set_q))
      `D0_MERGE_CHECK(PIPELINE, u_test.peel_write_b_q == (peel_write_q && peel_set_q))
`else
      `D0_MERGE_CHECK(PIPELINE, u_test.peel_read_set_q == u_reference.peel_read_set_q)
`endif
    end
    if (compare) begin
      for (int w = 0; w < 3; w++) begin
        `D0_MERGE_CHECK(PIPELINE, u_test.peel_word[w] == u_reference.peel_word[w])
      end
      `D0_MERGE_CHECK(DECODE, u_test.peel_cell_q == u_reference.peel_cell_q)
      `D0_MERGE_CHECK(DECODE, u_test.peel_corrected_q == u_reference.peel_corrected_q)
      `D0_MERGE_CHECK(DECODE, u_test.peel_uncorrectable_q == u_reference.peel_uncorrectable_q)
    end
  end

`ifdef D0_UNDER_TEST
  // hit, set select and write port copies
  for (genvar g = 0; g < 4; g++) begin : g_hit
    always_comb begin
      if (settled && u_reference.d_valid_q) begin
        `D0_MERGE_CHECK(PIPELINE, u_test.g_hit[g].hit_q == u_reference.d_hit_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.g_hit[g].miss_q == u_reference.d_miss_q)
      end
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_word
    always_comb begin
      if (settled) begin
        `D0_MERGE_CHECK(PIPELINE, u_test.g_merge_decode[w].read_select_a_q == !u_test.r_set_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.g_merge_decode[w].read_select_b_q == u_test.r_set_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.g_peel_decode[w].peel_select_a_q == !u_reference.peel_read_set_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.g_peel_decode[w].peel_select_b_q == u_reference.peel_read_set_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.g_write_port[w].merge_write_a_q == (u_reference.e_valid_q && !u_reference.e_set_q))
        `D0_MERGE_CHECK(PIPELINE, u_test.g_write_port[w].merge_write_b_q == (u_reference.e_valid_q && u_reference.e_set_q))
        `D0_MERGE_CHECK(PIPELINE, u_test.g_write_port[w].clear_a_q == clear_write_q)
        `D0_MERGE_CHECK(PIPELINE, u_test.g_write_port[w].clear_b_q == clear_write_q)
      end
    end
  end
`endif

  // An update forwarded from the cell written before, and a peel read and write, each after a salt
  // write
  logic salt_written_q = 1'b0;

  always_ff @(posedge core_clk) begin
    if (salt_write) salt_written_q <= 1'b1;
  end

  always_comb begin
    cover (compare && salt_written_q && u_reference.d_valid_q && u_reference.d_hit_q[0]);
    cover (compare && salt_written_q && |write_enable[0] && !u_reference.e_valid_q);
    cover (compare && salt_written_q && |read_enable[0] && !u_reference.h_valid_q);
  end

endmodule
