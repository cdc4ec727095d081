// B0's peel decode and lanes against the renamed copy under test, on the same inputs from the end of the first reset
//
// Each side has three fre_merge units with their macros cut and three fre_peel_lane instances wired as
// in fre_top, and both sides take the same read data, salts and peel control. The miter stands in for
// fre_peel with flops of the peel clock, as fre_peel drives the lanes. With D0_UNDER_TEST defined, the
// copy is D0's: each lane hashes the raw read word in the read's decode cycle and corrects the hash
// in the next with the syndromes that the units register, and the scan read, zero write and peel set
// come one edge early. Read data is free on every edge, so every single and double error of every word
// is covered. A step is one core cycle.
//
// The checks fall into groups, each a task of its own: the pipeline (flags, select copies, the
// decoders' input words and the removal stages), the decode registers and events, four steps of XOR
// algebra on the scanned key (KEY, FIX, LINEAR, REGROUP below), each unit's raw key as its decoded
// key with the flipped bits restored, the lanes' selection of it, each lane's raw partials, each
// lane's hash of the scanned cell, and the lanes' outputs. A task asserts its group and assumes the
// groups before it, as in the merge proof. CHECK 0 asserts all groups at once.
`define D0_LANES_CHECK(group, condition) \
  if (CHECK == 0 || CHECK == (group)) assert (condition); \
  else if ((group) < CHECK) assume (condition);

module d0_lanes_miter #(
  parameter int CHECK = 0
) (
  input logic                core_clk,
  input logic                rst,
  input logic                peel_enable,
  input logic                salt_write,
  input logic [2:0][727:0]   salt_data,
  input logic [1:0]          table_next,
  input logic                peel_set_next,
  input logic                scan_read_next,
  input logic [6:0]          scan_index,
  input logic                scan_load,
  input logic [6:0]          scan_load_index,
  input logic                zero_write_next,
  input logic [6:0]          zero_index,
  input logic                scan_used,
  input logic                scan_corrected,
  input logic                scan_uncorrectable,
  input logic                removal_start,
  input logic [103:0]        removal_key,
  input logic [23:0]         removal_packets,
  input logic [34:0]         removal_bytes
);

  // check groups
  localparam int PIPELINE = 1;
  localparam int DECODE = 2;
  localparam int KEY = 3;
  localparam int FIX = 4;
  localparam int LINEAR = 5;
  localparam int REGROUP = 6;
  localparam int RESTORE = 7;
  localparam int SELECT = 8;
  localparam int RAW = 9;
  localparam int HASH = 12;
  localparam int OUTPUTS = 15;

  // Position of data bit `index` in a codeword, as the decoder counts it
  function automatic int data_position(int index);
    int count;
    count = 0;
    data_position = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) data_position = position;
        count++;
      end
    end
  endfunction

  // input flops and the salt words
  logic              rst_q;
  logic              peel_enable_q;
  logic [2:0][727:0] salt_q;
  logic [1:0]        table_next_q;
  logic              peel_set_next_q;
  logic              scan_read_next_q;
  logic [6:0]        scan_index_q;
  logic              scan_load_q;
  logic [6:0]        scan_load_index_q;
  logic              zero_write_next_q;
  logic [6:0]        zero_index_q;
  logic              scan_used_q;
  logic              scan_corrected_q;
  logic              scan_uncorrectable_q;
  logic              removal_start_q;
  logic [103:0]      removal_key_q;
  logic [23:0]       removal_packets_q;
  logic [34:0]       removal_bytes_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst;
    peel_enable_q <= peel_enable;
    if (salt_write) salt_q <= salt_data;
    table_next_q <= table_next;
    peel_set_next_q <= peel_set_next;
    scan_read_next_q <= scan_read_next;
    scan_index_q <= scan_index;
    scan_load_q <= scan_load;
    scan_load_index_q <= scan_load_index;
    zero_write_next_q <= zero_write_next;
    zero_index_q <= zero_index;
    scan_used_q <= scan_used;
    scan_corrected_q <= scan_corrected;
    scan_uncorrectable_q <= scan_uncorrectable;
    removal_start_q <= removal_start;
    removal_key_q <= removal_key;
    removal_packets_q <= removal_packets;
    removal_bytes_q <= removal_bytes;
  end

  // peel root gate, forced open by the reset as in fre_top
  logic clk_peel;

  fre_icg u_gate_peel (
    .clk         (core_clk),
    .enable      (peel_enable_q || rst_q),
    .test_enable (1'b0),
    .gated_clk   (clk_peel)
  );

  // fre_peel's registers as B0's lanes see them: table_q, issue_q, the take stage's index, the zero
  // write and its sub-table, and the peel set
  logic [1:0] scan_table;
  logic [2:0] scan_select_next;
  logic       scan_read;
  logic       zero_write;
  logic [1:0] zero_table;
  logic       peel_set;
  logic [6:0] s3_index_q;

  always_ff @(posedge clk_peel) begin
    scan_table <= table_next_q;
    scan_read <= scan_read_next_q;
    zero_write <= zero_write_next_q;
    zero_table <= scan_table;
    peel_set <= peel_set_next_q;
    if (scan_load_q) s3_index_q <= scan_load_index_q;
  end

  assign scan_select_next = {table_next_q == 2'd2, table_next_q == 2'd1, table_next_q == 2'd0};

  logic [2:0] scan_one_hot;

  assign scan_one_hot = {scan_table == 2'd2, scan_table == 2'd1, scan_table == 2'd0};

  // first reset, two core edges at least
  logic [1:0] edges_q = 2'd0;
  logic       compare;

  always_ff @(posedge core_clk) begin
    if (edges_q != 2'd2) edges_q <= edges_q + 2'd1;
  end

  assign compare = edges_q == 2'd2;

  always_comb begin
    if (!compare) assume (rst_q);
  end

  // Scan reads of the last two peel edges, which a reset drops, the sub-table in scan on them, and
  // whether the take stage has loaded a cell since the last reset
  logic       scan_read_last_q;
  logic       scan_read_before_q;
  logic [1:0] table_last_q;
  logic [1:0] table_before_q;
  logic       loaded_q;
  logic       hash_loaded_q = 1'b0;

  always_ff @(posedge clk_peel) begin
    scan_read_last_q <= !rst_q && scan_read;
    scan_read_before_q <= !rst_q && scan_read_last_q;
    table_last_q <= scan_table;
    table_before_q <= table_last_q;
    loaded_q <= !rst_q && (loaded_q || scan_load_q);
    if (compare && scan_load_q) hash_loaded_q <= 1'b1;
  end

  // Fact T as the top proof states it on B0: the take stage loads the cell of a scan read issued two
  // peel edges before, the sub-table in scan is the same from the read's issue to its load, and a
  // removal starts only from a cell that the take stage holds.
  always_comb begin
    if (scan_load_q) begin
      assume (scan_read_before_q);
      assume (scan_table == table_last_q && table_last_q == table_before_q);
    end
    if (removal_start_q) assume (loaded_q);
  end

  // Salt stability (fact S as the top proof states it on B0): a salt write is refused while the peel
  // is busy, so no salt word changes while a scan read is in flight. A lane's raw partials hold the
  // salts of the last peel edge, so the miter notes a change since then.
  logic salt_changed_q;

  always_ff @(posedge core_clk) begin
    salt_changed_q <= salt_write || (salt_changed_q && !(peel_enable_q || rst_q));
  end

  always_comb begin
    if (salt_write) assume (!scan_read && !scan_read_last_q && !scan_read_before_q);
    if (edges_q != 2'd0 && salt_changed_q) begin
      `D0_LANES_CHECK(PIPELINE, !scan_read_before_q)
    end
    if (hash_loaded_q) begin
      `D0_LANES_CHECK(PIPELINE, compare)
    end
    if (edges_q != 2'd0 && loaded_q) begin
      `D0_LANES_CHECK(PIPELINE, hash_loaded_q)
    end
  end

  // merge units and lanes, B0's and the copy under test
  logic [2:0][170:0] lane_cell [2];
  logic [2:0]        lane_corrected [2];
  logic [2:0]        lane_uncorrectable [2];
  logic [2:0]        lane_read [2];
  logic [6:0]        lane_read_index [2][3];
  logic [2:0]        lane_write [2];
  logic [6:0]        lane_write_index [2][3];
  logic [170:0]      lane_write_cell [2][3];
  logic [2:0]        event_corrected [2];
  logic [2:0]        event_uncorrectable [2];
  logic [2:0][103:0] lane_key;

`ifdef D0_UNDER_TEST
  logic [2:0][103:0] lane_raw_key;
  logic [2:0][11:0]  lane_syndrome;
  logic [2:0][1:0]   lane_parity;
  logic [2:0]        lane_read_next;
  logic [2:0]        lane_write_next;
  logic [2:0]        lane_match;

  // D0's enables of the next edge, registered as the merge units' enable flops take them
  always_ff @(posedge clk_peel) begin
    lane_read[1] <= lane_read_next;
    lane_write[1] <= lane_write_next;
  end
`else
  logic [2:0][103:0] test_key;
`endif

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar k = 0; k < 3; k++) begin : g_table
    assign lane_key[k] = lane_cell[0][k][103:0];
`ifndef D0_UNDER_TEST
    assign test_key[k] = lane_cell[1][k][103:0];
`endif

    fre_merge u_reference (
      .clk                     (core_clk),
      .clk_encode              (core_clk),
      .clk_peel                (clk_peel),
      .rst                     (rst_q),
      .test_enable             (1'b0),
      .i0_valid                (1'b0),
      .i0_key                  (104'd0),
      .i0_len                  (14'd0),
      .i0_set                  (1'b0),
      .salt                    (salt_q[k]),
      .new_flow                (1'b0),
      .new_valid               (1'b0),
      .peel_set                (peel_set),
      .peel_read               (lane_read[0][k]),
      .peel_read_index         (lane_read_index[0][k]),
      .peel_read_cell          (lane_cell[0][k]),
      .peel_read_corrected     (lane_corrected[0][k]),
      .peel_read_uncorrectable (lane_uncorrectable[0][k]),
      .peel_write              (lane_write[0][k]),
      .peel_write_index        (lane_write_index[0][k]),
      .peel_write_cell         (lane_write_cell[0][k]),
      .clear_write             (1'b0),
      .clear_index             (7'd0),
      .active                  (),
      .pending_set             (),
      .event_corrected         (),
      .event_uncorrectable     ()
    );

    fre_peel_lane #(
      .TABLE (k)
    ) u_lane_reference (
      .clk                     (clk_peel),
      .rst                     (rst_q),
      .salt                    (salt_q[k]),
      .scan_table              (scan_table),
      .scan_read               (scan_read),
      .scan_index              (scan_index_q),
      .scan_keys               (lane_key),
      .scan_select_next        (scan_select_next),
      .scan_load               (scan_load_q),
      .hash                    (),
      .zero_write              (zero_write),
      .zero_table              (zero_table),
      .zero_index              (zero_index_q),
      .scan_used               (scan_used_q),
      .scan_corrected          (scan_corrected_q),
      .scan_uncorrectable      (scan_uncorrectable_q),
      .removal_start           (removal_start_q),
      .removal_key             (removal_key_q),
      .removal_packets         (removal_packets_q),
      .removal_bytes           (removal_bytes_q),
      .removal_busy            (),
      .peel_read               (lane_read[0][k]),
      .peel_read_index         (lane_read_index[0][k]),
      .peel_read_cell          (lane_cell[0][k]),
      .peel_read_corrected     (lane_corrected[0][k]),
      .peel_read_uncorrectable (lane_uncorrectable[0][k]),
      .peel_write              (lane_write[0][k]),
      .peel_write_index        (lane_write_index[0][k]),
      .peel_write_cell         (lane_write_cell[0][k]),
      .event_corrected         (event_corrected[0][k]),
      .event_uncorrectable     (event_uncorrectable[0][k])
    );

    under_test_fre_merge u_test (
      .clk                     (core_clk),
      .clk_encode              (core_clk),
      .clk_peel                (clk_peel),
      .rst                     (rst_q),
      .test_enable             (1'b0),
      .i0_valid                (1'b0),
      .i0_key                  (104'd0),
      .i0_len                  (14'd0),
      .i0_set                  (1'b0),
      .salt                    (salt_q[k]),
      .new_flow                (1'b0),
      .new_valid               (1'b0),
      .peel_set                (peel_set),
`ifdef D0_UNDER_TEST
      .peel_set_next           (peel_set_next_q),
      .peel_read_next          (lane_read_next[k]),
`else
      .peel_read               (lane_read[1][k]),
`endif
      .peel_read_index         (lane_read_index[1][k]),
      .peel_read_cell          (lane_cell[1][k]),
      .peel_read_corrected     (lane_corrected[1][k]),
      .peel_read_uncorrectable (lane_uncorrectable[1][k]),
`ifdef D0_UNDER_TEST
      .peel_raw_key            (lane_raw_key[k]),
      .peel_read_syndrome      (lane_syndrome[k]),
      .peel_read_parity        (lane_parity[k]),
      .peel_write_next         (lane_write_next[k]),
`else
      .peel_write              (lane_write[1][k]),
`endif
      .peel_write_index        (lane_write_index[1][k]),
      .peel_write_cell         (lane_write_cell[1][k]),
`ifdef D0_UNDER_TEST
      .clear_write_next        (1'b0),
      .clear_index             (7'd0),
      .active_next             (),
      .pending_next            (),
`else
      .clear_write             (1'b0),
      .clear_index             (7'd0),
      .active                  (),
      .pending_set             (),
`endif
      .event_corrected         (),
      .event_uncorrectable     ()
    );

    under_test_fre_peel_lane #(
      .TABLE (k)
    ) u_lane_test (
      .clk                     (clk_peel),
      .rst                     (rst_q),
      .salt                    (salt_q[k]),
      .scan_table              (scan_table),
`ifdef D0_UNDER_TEST
      .scan_read_next          (scan_read_next_q),
      .scan_index              (scan_index_q),
      .scan_raw_keys           (lane_raw_key),
      .scan_syndromes          (lane_syndrome),
      .scan_parities           (lane_parity),
      .scan_select_next        (scan_select_next),
      .scan_load               (scan_load_q),
      .scan_load_index         (scan_load_index_q),
      .hash_match              (lane_match[k]),
      .zero_write_next         (zero_write_next_q),
`else
      .scan_read               (scan_read),
      .scan_index              (scan_index_q),
      .scan_keys               (test_key),
      .scan_select_next        (scan_select_next),
      .scan_load               (scan_load_q),
      .hash                    (),
      .zero_write              (zero_write),
      .zero_table              (zero_table),
`endif
      .zero_index              (zero_index_q),
      .scan_used               (scan_used_q),
      .scan_corrected          (scan_corrected_q),
      .scan_uncorrectable      (scan_uncorrectable_q),
      .removal_start           (removal_start_q),
      .removal_key             (removal_key_q),
      .removal_packets         (removal_packets_q),
      .removal_bytes           (removal_bytes_q),
`ifdef D0_UNDER_TEST
      .peel_read_next          (lane_read_next[k]),
`else
      .removal_busy            (),
      .peel_read               (lane_read[1][k]),
`endif
      .peel_read_index         (lane_read_index[1][k]),
      .peel_read_cell          (lane_cell[1][k]),
      .peel_read_corrected     (lane_corrected[1][k]),
      .peel_read_uncorrectable (lane_uncorrectable[1][k]),
`ifdef D0_UNDER_TEST
      .peel_write_next         (lane_write_next[k]),
`else
      .peel_write              (lane_write[1][k]),
`endif
      .peel_write_index        (lane_write_index[1][k]),
      .peel_write_cell         (lane_write_cell[1][k]),
      .event_corrected         (event_corrected[1][k]),
      .event_uncorrectable     (event_uncorrectable[1][k])
    );

    // Read data is shared.
    always_comb begin
      assume (u_test.u_ram_a0.read_data == u_reference.u_ram_a0.read_data);
      assume (u_test.u_ram_a1.read_data == u_reference.u_ram_a1.read_data);
      assume (u_test.u_ram_a2.read_data == u_reference.u_ram_a2.read_data);
      assume (u_test.u_ram_b0.read_data == u_reference.u_ram_b0.read_data);
      assume (u_test.u_ram_b1.read_data == u_reference.u_ram_b1.read_data);
      assume (u_test.u_ram_b2.read_data == u_reference.u_ram_b2.read_data);
    end

`ifdef D0_UNDER_TEST
    // The raw key of each unit's last peel read, kept by the miter, is its decoded key with the bits
    // that its syndromes name flipped back.
    logic [103:0] raw_key_q;
    logic [103:0] restored_key;

    always_ff @(posedge clk_peel) begin
      raw_key_q <= lane_raw_key[k];
    end

    for (genvar i = 0; i < 104; i++) begin : g_restore
      localparam int WORD = i / 57;
      localparam int POSITION = data_position(i % 57);

      assign restored_key[i] = lane_cell[1][k][i] ^ (lane_parity[k][WORD] && lane_syndrome[k][6 * WORD +: 6] == 6'(POSITION));
    end

    always_comb begin
      if (compare) begin
        `D0_LANES_CHECK(RESTORE, raw_key_q == restored_key)
      end
    end
`endif

    // Lane outputs: the hash after every scan load, the removal index while a removal runs, the peel
    // port with its address and data where enabled, and the events
    logic removal_running;

    assign removal_running = u_lane_reference.read_q || u_lane_reference.wait_q || u_lane_reference.update_q
                             || u_lane_reference.write_q;

    always_comb begin
      if (compare) begin
        if (hash_loaded_q) begin
          `D0_LANES_CHECK(OUTPUTS, u_lane_test.hash_q == u_lane_reference.hash_q)
        end
`ifdef D0_UNDER_TEST
        if (hash_loaded_q) begin
          `D0_LANES_CHECK(OUTPUTS, u_lane_test.hash_match_q == (u_lane_reference.hash_q == s3_index_q))
        end
`endif
        `D0_LANES_CHECK(PIPELINE, u_lane_test.read_q == u_lane_reference.read_q)
        `D0_LANES_CHECK(PIPELINE, u_lane_test.wait_q == u_lane_reference.wait_q)
        `D0_LANES_CHECK(PIPELINE, u_lane_test.update_q == u_lane_reference.update_q)
        `D0_LANES_CHECK(DECODE, u_lane_test.write_q == u_lane_reference.write_q)
        if (removal_running) begin
          `D0_LANES_CHECK(OUTPUTS, u_lane_test.target_index_q == u_lane_reference.target_index_q)
        end
        `D0_LANES_CHECK(PIPELINE, lane_read[1][k] == lane_read[0][k])
        if (lane_read[0][k]) begin
          `D0_LANES_CHECK(OUTPUTS, lane_read_index[1][k] == lane_read_index[0][k])
        end
        `D0_LANES_CHECK(DECODE, lane_write[1][k] == lane_write[0][k])
        if (lane_write[0][k]) begin
          `D0_LANES_CHECK(OUTPUTS, lane_write_index[1][k] == lane_write_index[0][k])
          `D0_LANES_CHECK(OUTPUTS, lane_write_cell[1][k] == lane_write_cell[0][k])
        end
        `D0_LANES_CHECK(DECODE, event_corrected[1][k] == event_corrected[0][k])
        `D0_LANES_CHECK(DECODE, event_uncorrectable[1][k] == event_uncorrectable[0][k])
        `D0_LANES_CHECK(DECODE, u_lane_test.write_cell_q == u_lane_reference.write_cell_q)
      end
    end

    // Select copies, which hold from the first reset edge on, and the decode registers from the second
    always_comb begin
      if (edges_q == 2'd1) begin
        `D0_LANES_CHECK(PIPELINE, !u_lane_reference.update_q && !u_lane_test.update_q)
      end
      if (compare) begin
        `D0_LANES_CHECK(DECODE, u_test.peel_cell_q == u_reference.peel_cell_q)
        `D0_LANES_CHECK(DECODE, u_test.peel_corrected_q == u_reference.peel_corrected_q)
        `D0_LANES_CHECK(DECODE, u_test.peel_uncorrectable_q == u_reference.peel_uncorrectable_q)
      end
      if (edges_q != 2'd0) begin
`ifdef D0_UNDER_TEST
        `D0_LANES_CHECK(PIPELINE, u_lane_test.syndrome_select_q == u_lane_reference.g_key_select[0].select_q)
`else
        `D0_LANES_CHECK(PIPELINE, u_test.peel_read_set_q == u_reference.peel_read_set_q)
`endif
      end
    end

    for (genvar g = 0; g < 4; g++) begin : g_key_select
      always_comb begin
        if (edges_q != 2'd0) begin
          `D0_LANES_CHECK(PIPELINE, u_lane_reference.g_key_select[g].select_q == scan_one_hot)
        end
      end
    end

`ifdef D0_UNDER_TEST
    for (genvar w = 0; w < 3; w++) begin : g_word
      always_comb begin
        if (compare) begin
          `D0_LANES_CHECK(PIPELINE, u_test.peel_word[w] == u_reference.peel_word[w])
        end
        if (edges_q != 2'd0) begin
          `D0_LANES_CHECK(PIPELINE, u_test.g_peel_decode[w].peel_select_a_q == !u_reference.peel_read_set_q)
          `D0_LANES_CHECK(PIPELINE, u_test.g_peel_decode[w].peel_select_b_q == u_reference.peel_read_set_q)
        end
      end
    end

    for (genvar w = 0; w < 2; w++) begin : g_raw_word
      always_comb begin
        if (compare) begin
          `D0_LANES_CHECK(PIPELINE, u_test.raw_word[w] == u_reference.peel_word[w])
        end
        if (edges_q != 2'd0) begin
          `D0_LANES_CHECK(PIPELINE, u_test.g_raw_word[w].raw_select_a_q == !u_reference.peel_read_set_q)
          `D0_LANES_CHECK(PIPELINE, u_test.g_raw_word[w].raw_select_b_q == u_reference.peel_read_set_q)
        end
      end
    end

    for (genvar g = 0; g < 4; g++) begin : g_raw_select
      always_comb begin
        if (edges_q != 2'd0) begin
          `D0_LANES_CHECK(PIPELINE, u_lane_test.g_raw_select[g].select_q == u_lane_reference.g_key_select[g].select_q)
        end
      end
    end

    // Where the sub-table and the salts are those of the last peel edge, the raw partials are the
    // partials of the scanned key with the bits that the decoders flipped flipped back. The rest is
    // linear algebra over the current key, flips and salts: each word flips at most one bit, so its
    // fix-up row is the XOR of the rows of its flipped bits, and the partials of the raw key are those
    // of the key XOR those of the flips. These steps are asserted one by one, so that no check has to
    // regroup the whole tree at once.
    logic [103:0] test_key;
    logic [103:0] selected_raw_key;
    logic [103:0] flip;
    logic [90:0]  raw_expected;
    logic [90:0]  key_partial;
    logic [90:0]  flip_partial;
    logic [6:0]   key_hash;
    logic [6:0]   flip_hash;
    logic [6:0]   fix_expected [2];

    assign flip = u_lane_test.flip;

    always_comb begin
      for (int i = 0; i < 104; i++) begin
        test_key[i] = (u_lane_test.syndrome_select_q[0] & lane_cell[1][0][i])
                    | (u_lane_test.syndrome_select_q[1] & lane_cell[1][1][i])
                    | (u_lane_test.syndrome_select_q[2] & lane_cell[1][2][i]);
        selected_raw_key[i] = (u_lane_test.syndrome_select_q[0] & g_table[0].raw_key_q[i])
                            | (u_lane_test.syndrome_select_q[1] & g_table[1].raw_key_q[i])
                            | (u_lane_test.syndrome_select_q[2] & g_table[2].raw_key_q[i]);
      end
      key_hash = 7'd0;
      flip_hash = 7'd0;
      for (int g = 0; g < 13; g++) begin
        for (int j = 0; j < 7; j++) begin
          raw_expected[7 * g + j] = 1'b0;
          key_partial[7 * g + j] = 1'b0;
          flip_partial[7 * g + j] = 1'b0;
          for (int i = 8 * g; i < 8 * g + 8; i++) begin
            raw_expected[7 * g + j] ^= (test_key[i] ^ flip[i]) & salt_q[k][7 * i + j];
            key_partial[7 * g + j] ^= test_key[i] & salt_q[k][7 * i + j];
            flip_partial[7 * g + j] ^= flip[i] & salt_q[k][7 * i + j];
          end
          key_hash[j] ^= key_partial[7 * g + j];
          flip_hash[j] ^= flip_partial[7 * g + j];
        end
      end
      for (int j = 0; j < 7; j++) begin
        fix_expected[0][j] = 1'b0;
        fix_expected[1][j] = 1'b0;
        for (int i = 0; i < 104; i++) begin
          fix_expected[i / 57][j] ^= flip[i] & salt_q[k][7 * i + j];
        end
      end
    end

    always_comb begin
      if (compare) begin
        `D0_LANES_CHECK(SELECT, selected_raw_key == (test_key ^ flip))
      end
      if (compare && scan_table == table_last_q && !salt_changed_q) begin
        `D0_LANES_CHECK(RAW + k, u_lane_test.raw_partial_q == raw_expected)
        `D0_LANES_CHECK(HASH + k, u_lane_test.scan_hash == u_lane_reference.scan_hash)
      end
      if (compare) begin
        `D0_LANES_CHECK(KEY, u_lane_reference.scan_key == test_key)
        `D0_LANES_CHECK(FIX, u_lane_test.fix_row[0] == fix_expected[0])
        `D0_LANES_CHECK(FIX, u_lane_test.fix_row[1] == fix_expected[1])
        `D0_LANES_CHECK(LINEAR, raw_expected == (key_partial ^ flip_partial))
        `D0_LANES_CHECK(REGROUP, u_lane_reference.scan_hash == key_hash)
        `D0_LANES_CHECK(REGROUP, flip_hash == (fix_expected[0] ^ fix_expected[1]))
      end
    end
`endif
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // A corrected word's hash is loaded, a removal reads its target cell, and a non-zero hash is loaded.
  always_comb begin
    cover (compare && hash_loaded_q && scan_load_q && g_table[1].u_test.peel_corrected_q);
    cover (compare && lane_read[0][2] && g_table[2].u_lane_reference.read_q);
    cover (compare && scan_load_q && g_table[0].u_lane_reference.scan_hash != 7'd0);
  end

endmodule
