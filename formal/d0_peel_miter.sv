// B0's fre_peel against the renamed copy under test, on the same inputs from the end of the first reset
//
// Both units take the same peel clock, lane cells, hashes and export state. The miter stands in for
// the lanes: each lane's hash register and B0's removal stages (read, wait, update, started in every
// lane but the scanned one) are flops of the peel clock here, as B0's lanes have them. With
// D0_UNDER_TEST defined, the copy is D0's unit, which takes the lanes' match flags and the encoder's
// pending sets of the next edge, keeps its own copy of the removal stages and gives the scan read and
// zero write one edge early, which the miter registers as the lanes do. A step is one core cycle.
module d0_peel_miter (
  input logic                core_clk,
  input logic                rst,
  input logic                peel_enable,
  input logic                busy,
  input logic [7:0]          epoch,
  input logic [1:0]          encode_pending_next,
  input logic [8:0]          pass_limit,
  input logic                export_full,
  input logic [2:0][170:0]   lane_cell,
  input logic [2:0]          lane_corrected,
  input logic [2:0]          lane_uncorrectable,
  input logic [2:0][6:0]     scan_hash
);

  // input flops
  logic              rst_q;
  logic              peel_enable_q;
  logic              busy_q;
  logic [7:0]        epoch_q;
  logic [1:0]        encode_pending_next_q;
  logic [8:0]        pass_limit_q;
  logic              export_full_q;
  logic [2:0][170:0] lane_cell_q;
  logic [2:0]        lane_corrected_q;
  logic [2:0]        lane_uncorrectable_q;
  logic [2:0][6:0]   scan_hash_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst;
    peel_enable_q <= peel_enable;
    busy_q <= busy;
    epoch_q <= epoch;
    encode_pending_next_q <= encode_pending_next;
    pass_limit_q <= pass_limit;
    export_full_q <= export_full;
    lane_cell_q <= lane_cell;
    lane_corrected_q <= lane_corrected;
    lane_uncorrectable_q <= lane_uncorrectable;
    scan_hash_q <= scan_hash;
  end

  // peel root gate, forced open by the reset as in fre_top
  logic clk_peel;

  fre_icg u_gate_peel (
    .clk         (core_clk),
    .enable      (peel_enable_q || rst_q),
    .test_enable (1'b0),
    .gated_clk   (clk_peel)
  );

  // B0's pending sets from a flop of the ungated clock
  logic [1:0] encode_pending_q;

  always_ff @(posedge core_clk) begin
    encode_pending_q <= encode_pending_next_q;
  end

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

  logic         peel_set [2];
  logic [8:0]   leftovers [2];
  logic         push [2];
  logic [191:0] push_record [2];
  logic [1:0]   scan_table [2];
  logic         scan_read [2];
  logic [6:0]   scan_index [2];
  logic [2:0]   scan_select_next [2];
  logic         scan_load [2];
  logic         zero_write [2];
  logic [1:0]   zero_table [2];
  logic [6:0]   zero_index [2];
  logic         scan_used [2];
  logic         scan_corrected [2];
  logic         scan_uncorrectable [2];
  logic         removal_start [2];
  logic [103:0] removal_key [2];
  logic [23:0]  removal_packets [2];
  logic [34:0]  removal_bytes [2];

  // lanes: the hash of the scanned cell loads with the take stage, and a removal runs three stages
  // in each lane but the scanned one
  logic [2:0][6:0] lane_hash_q;
  logic [2:0]      read_q;
  logic [2:0]      wait_q;
  logic [2:0]      update_q;
  logic [2:0]      removal_busy;

  always_ff @(posedge clk_peel) begin
    if (scan_load[0]) lane_hash_q <= scan_hash_q;
  end

  for (genvar k = 0; k < 3; k++) begin : g_lane
    always_ff @(posedge clk_peel) begin
      if (rst_q) begin
        read_q[k] <= 1'b0;
        wait_q[k] <= 1'b0;
        update_q[k] <= 1'b0;
      end else begin
        read_q[k] <= removal_start[0] && scan_table[0] != 2'(k);
        wait_q[k] <= read_q[k];
        update_q[k] <= wait_q[k];
      end
    end

    assign removal_busy[k] = read_q[k] || wait_q[k] || update_q[k];
  end

  fre_peel u_reference (
    .clk                (clk_peel),
    .rst                (rst_q),
    .busy               (busy_q),
    .epoch              (epoch_q),
    .encode_pending     (encode_pending_q),
    .pass_limit         (pass_limit_q),
    .peel_set           (peel_set[0]),
    .leftovers          (leftovers[0]),
    .export_full        (export_full_q),
    .push               (push[0]),
    .push_record        (push_record[0]),
    .scan_table         (scan_table[0]),
    .scan_read          (scan_read[0]),
    .scan_index         (scan_index[0]),
    .scan_select_next   (scan_select_next[0]),
    .scan_load          (scan_load[0]),
    .lane_hash          (lane_hash_q),
    .lane_cell          (lane_cell_q),
    .lane_corrected     (lane_corrected_q),
    .lane_uncorrectable (lane_uncorrectable_q),
    .zero_write         (zero_write[0]),
    .zero_table         (zero_table[0]),
    .zero_index         (zero_index[0]),
    .scan_used          (scan_used[0]),
    .scan_corrected     (scan_corrected[0]),
    .scan_uncorrectable (scan_uncorrectable[0]),
    .removal_start      (removal_start[0]),
    .removal_key        (removal_key[0]),
    .removal_packets    (removal_packets[0]),
    .removal_bytes      (removal_bytes[0]),
    .removal_busy       (removal_busy)
  );

`ifdef D0_UNDER_TEST
  // D0's terms of the next edge, registered as the lanes register them
  logic       peel_set_next;
  logic       scan_read_next;
  logic       zero_write_next;
  logic [6:0] scan_load_index;
  logic [2:0] lane_match_q;
  logic       scan_read_q;
  logic       zero_write_q;
  logic [1:0] zero_table_q;
  logic       peel_set_q;

  always_ff @(posedge clk_peel) begin
    if (scan_load[1]) begin
      for (int k = 0; k < 3; k++) begin
        lane_match_q[k] <= scan_hash_q[k] == scan_load_index;
      end
    end
  end

  always_ff @(posedge clk_peel) begin
    scan_read_q <= scan_read_next;
    zero_write_q <= zero_write_next;
    zero_table_q <= scan_table[1];
    peel_set_q <= peel_set_next;
  end

  assign scan_read[1] = scan_read_q;
  assign zero_write[1] = zero_write_q;
  assign zero_table[1] = zero_table_q;
`endif

  /* verilator lint_off PINCONNECTEMPTY */
  under_test_fre_peel u_test (
    .clk                (clk_peel),
`ifdef D0_UNDER_TEST
    .core_clk           (core_clk),
`endif
    .rst                (rst_q),
    .busy               (busy_q),
    .epoch              (epoch_q),
`ifdef D0_UNDER_TEST
    .encode_pending_next (encode_pending_next_q),
`else
    .encode_pending     (encode_pending_q),
`endif
    .pass_limit         (pass_limit_q),
    .peel_set           (peel_set[1]),
`ifdef D0_UNDER_TEST
    .peel_set_next      (peel_set_next),
`endif
    .leftovers          (leftovers[1]),
    .export_full        (export_full_q),
    .push               (push[1]),
    .push_record        (push_record[1]),
    .scan_table         (scan_table[1]),
`ifdef D0_UNDER_TEST
    .scan_read_next     (scan_read_next),
`else
    .scan_read          (scan_read[1]),
`endif
    .scan_index         (scan_index[1]),
    .scan_select_next   (scan_select_next[1]),
    .scan_load          (scan_load[1]),
`ifdef D0_UNDER_TEST
    .scan_load_index    (scan_load_index),
    .lane_match         (lane_match_q),
`else
    .lane_hash          (lane_hash_q),
`endif
    .lane_cell          (lane_cell_q),
    .lane_corrected     (lane_corrected_q),
    .lane_uncorrectable (lane_uncorrectable_q),
`ifdef D0_UNDER_TEST
    .zero_write_next    (zero_write_next),
`else
    .zero_write         (zero_write[1]),
    .zero_table         (zero_table[1]),
`endif
    .zero_index         (zero_index[1]),
    .scan_used          (scan_used[1]),
    .scan_corrected     (scan_corrected[1]),
    .scan_uncorrectable (scan_uncorrectable[1]),
    .removal_start      (removal_start[1]),
    .removal_key        (removal_key[1]),
    .removal_packets    (removal_packets[1]),
`ifdef D0_UNDER_TEST
    .removal_bytes      (removal_bytes[1])
`else
    .removal_bytes      (removal_bytes[1]),
    .removal_busy       (removal_busy)
`endif
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // outputs to the export buffer, the lanes and the registers. The removal operands are compared
  // while a lane runs a removal, the only cycles in which a lane reads them.
  always_comb begin
    if (compare) begin
      assert (peel_set[0] == peel_set[1]);
      assert (leftovers[0] == leftovers[1]);
      assert (push[0] == push[1]);
      if (push[0]) assert (push_record[0] == push_record[1]);
      assert (scan_table[0] == scan_table[1]);
      assert (scan_read[0] == scan_read[1]);
      assert (scan_index[0] == scan_index[1]);
      assert (scan_select_next[0] == scan_select_next[1]);
      assert (scan_load[0] == scan_load[1]);
      assert (zero_write[0] == zero_write[1]);
      if (zero_write[0]) assert (zero_table[0] == zero_table[1]);
      if (zero_write[0]) assert (zero_index[0] == zero_index[1]);
      assert (scan_used[0] == scan_used[1]);
      if (scan_used[0]) begin
        assert (scan_corrected[0] == scan_corrected[1]);
        assert (scan_uncorrectable[0] == scan_uncorrectable[1]);
      end
      assert (removal_start[0] == removal_start[1]);
      if (|removal_busy) begin
        assert (removal_key[0] == removal_key[1]);
        assert (removal_packets[0] == removal_packets[1]);
        assert (removal_bytes[0] == removal_bytes[1]);
      end
    end
  end

  // Register pairs. The take stage is compared where it holds a cell.
  always_comb begin
    if (compare) begin
      assert (u_reference.table_q != 2'd3);
      assert (u_test.state_q == u_reference.state_q);
      assert (u_test.closed_epoch_q == u_reference.closed_epoch_q);
      assert (u_test.table_q == u_reference.table_q);
      assert (u_test.leftover_pass_q == u_reference.leftover_pass_q);
      assert (u_test.passes_q == u_reference.passes_q);
      assert (u_test.progress_q == u_reference.progress_q);
      assert (u_test.leftovers_q == u_reference.leftovers_q);
      assert (u_test.issue_q == u_reference.issue_q);
      assert (u_test.issue_index_q == u_reference.issue_index_q);
      assert (u_test.s1_valid_q == u_reference.s1_valid_q);
      assert (u_test.s2_valid_q == u_reference.s2_valid_q);
      assert (u_test.s3_valid_q == u_reference.s3_valid_q);
      if (u_reference.s1_valid_q) assert (u_test.s1_index_q == u_reference.s1_index_q);
      if (u_reference.s2_valid_q) assert (u_test.s2_index_q == u_reference.s2_index_q);
      if (u_reference.s3_valid_q) begin
        assert (u_test.s3_index_q == u_reference.s3_index_q);
        assert (u_test.s3_cell_q == u_reference.s3_cell_q);
        assert (u_test.s3_corrected_q == u_reference.s3_corrected_q);
        assert (u_test.s3_uncorrectable_q == u_reference.s3_uncorrectable_q);
      end
      if (u_reference.zero_q) assert (u_test.zero_index_q == u_reference.zero_index_q);
      if (|removal_busy) begin
        assert (u_test.removal_key_q == u_reference.removal_key_q);
        assert (u_test.removal_packets_q == u_reference.removal_packets_q);
        assert (u_test.removal_bytes_q == u_reference.removal_bytes_q);
      end
`ifdef D0_UNDER_TEST
      assert (u_test.encode_pending_q == encode_pending_q);
      assert (u_test.removal_stage_q == {|update_q, |wait_q, |read_q});
      if (u_reference.s3_valid_q) begin
        assert (u_test.s3_count_one_q == (u_reference.s3_cell_q[111:104] == 8'd1));
        assert (u_test.s3_not_zero_q == ((|u_reference.s3_cell_q) || u_reference.s3_uncorrectable_q));
        assert (lane_match_q == {lane_hash_q[2] == u_reference.s3_index_q, lane_hash_q[1] == u_reference.s3_index_q,
                                 lane_hash_q[0] == u_reference.s3_index_q});
      end
      assert (scan_read_q == u_reference.issue_q);
      assert (peel_set_q == peel_set[0]);
      assert (zero_write_q == u_reference.zero_q);
      assert (zero_table_q == u_reference.zero_table_q);
`endif
    end
  end

`ifdef D0_UNDER_TEST
  // table select copies
  for (genvar g = 0; g < 6; g++) begin : g_table_select
    always_comb begin
      if (compare) begin
        assert (u_test.g_table_select[g].table_select_q == {u_reference.table_q == 2'd2,
                                                            u_reference.table_q == 2'd1,
                                                            u_reference.table_q == 2'd0});
      end
    end
  end
`endif

  // A pure cell is pushed and zeroed, and its removal reaches the update stage.
  always_comb begin
    cover (compare && push[0] && push_record[0][172:171] == 2'd0);
    cover (compare && zero_write[0]);
    cover (compare && update_q != 3'd0);
  end

endmodule
