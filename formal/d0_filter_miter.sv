// B0's fre_filter against the renamed copy under test, on the same inputs from the end of the first reset
//
// Both units take the same encode clock, the same salts and the same read data, and the SRAM macros
// are cut. Inputs come from flops on the core clock, as in fre_top. With D0_UNDER_TEST defined, the
// copy is D0's unit, which hashes partial sums made at I1 and gives its activity one edge early,
// for the top's pipeline_active_q, which the miter holds as the top does. A step is one core cycle,
// because the script turns the encode gate into a clock enable.
module d0_filter_miter (
  input logic          core_clk,
  input logic          rst,
  input logic          encode_enable,
  input logic          i0_valid,
  input logic [103:0]  i0_key,
  input logic          i0_first,
  input logic          salt_write,
  input logic [2703:0] salt_data
);

  // input flops and the salt words
  logic          rst_q;
  logic          encode_enable_q;
  logic          i0_valid_q;
  logic [103:0]  i0_key_q;
  logic          i0_first_q;
  logic [2703:0] salt_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst;
    encode_enable_q <= encode_enable;
    i0_valid_q <= i0_valid;
    i0_key_q <= i0_key;
    i0_first_q <= i0_first;
    if (salt_write) salt_q <= salt_data;
  end

  // encode root gate, forced open by the reset as in fre_top
  logic clk_encode;

  fre_icg u_gate_encode (
    .clk         (core_clk),
    .enable      (encode_enable_q || rst_q),
    .test_enable (1'b0),
    .gated_clk   (clk_encode)
  );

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

  logic new_flow [2];
  logic new_valid [2];
  logic active [2];

  fre_filter u_reference (
    .clk         (core_clk),
    .clk_encode  (clk_encode),
    .rst         (rst_q),
    .test_enable (1'b0),
    .i0_valid    (i0_valid_q),
    .i0_key      (i0_key_q),
    .i0_first    (i0_first_q),
    .salt        (salt_q),
    .new_flow    (new_flow[0]),
    .new_valid   (new_valid[0]),
    .active      (active[0])
  );

`ifdef D0_UNDER_TEST
  logic active_next;
`endif

  under_test_fre_filter u_test (
    .clk         (core_clk),
    .clk_encode  (clk_encode),
    .rst         (rst_q),
    .test_enable (1'b0),
    .i0_valid    (i0_valid_q),
    .i0_key      (i0_key_q),
    .i0_first    (i0_first_q),
    .salt        (salt_q),
    .new_flow    (new_flow[1]),
    .new_valid   (new_valid[1]),
`ifdef D0_UNDER_TEST
    .active_next (active_next)
`else
    .active      (active[1])
`endif
  );

`ifdef D0_UNDER_TEST
  // the top's pipeline_active_q, on the ungated clock
  logic pipeline_active_q;

  always_ff @(posedge core_clk) begin
    pipeline_active_q <= !rst_q && active_next;
  end

  assign active[1] = pipeline_active_q;
`endif

  // Fact Z: an edge that the encode gate holds back finds no descriptor in I0 or the filter.
  always_comb begin
    if (!(encode_enable_q || rst_q)) assume (!i0_valid_q && !active[0]);
  end

  // Fact S: no salt word changes on the edge that loads I1 with a counted descriptor.
  always_comb begin
    if (salt_write) assume (!i0_valid_q);
  end

  // Read data is shared.
  always_comb begin
    assume (u_test.u_ram_0.read_data == u_reference.u_ram_0.read_data);
    assume (u_test.u_ram_1.read_data == u_reference.u_ram_1.read_data);
  end

  // SRAM ports: enables, and addresses and data where enabled
  logic [1:0]  read_enable [2];
  logic [6:0]  read_addr [2][2];
  logic [1:0]  write_enable [2];
  logic [6:0]  write_addr [2][2];
  logic [63:0] write_data [2][2];

  assign read_enable[0] = {u_reference.u_ram_1.read_enable, u_reference.u_ram_0.read_enable};
  assign read_enable[1] = {u_test.u_ram_1.read_enable, u_test.u_ram_0.read_enable};
  assign write_enable[0] = {u_reference.u_ram_1.write_enable, u_reference.u_ram_0.write_enable};
  assign write_enable[1] = {u_test.u_ram_1.write_enable, u_test.u_ram_0.write_enable};
  assign read_addr[0] = '{u_reference.u_ram_0.read_addr, u_reference.u_ram_1.read_addr};
  assign read_addr[1] = '{u_test.u_ram_0.read_addr, u_test.u_ram_1.read_addr};
  assign write_addr[0] = '{u_reference.u_ram_0.write_addr, u_reference.u_ram_1.write_addr};
  assign write_addr[1] = '{u_test.u_ram_0.write_addr, u_test.u_ram_1.write_addr};
  assign write_data[0] = '{u_reference.u_ram_0.write_data, u_reference.u_ram_1.write_data};
  assign write_data[1] = '{u_test.u_ram_0.write_data, u_test.u_ram_1.write_data};

  always_comb begin
    if (compare) begin
      assert (read_enable[0] == read_enable[1]);
      assert (write_enable[0] == write_enable[1]);
      for (int a = 0; a < 2; a++) begin
        if (read_enable[0][a]) assert (read_addr[0][a] == read_addr[1][a]);
        if (write_enable[0][a]) assert (write_addr[0][a] == write_addr[1][a]);
        if (write_enable[0][a]) assert (write_data[0][a] == write_data[1][a]);
      end
    end
  end

  // decision and activity
  always_comb begin
    if (compare) begin
      assert (new_valid[0] == new_valid[1]);
      if (new_valid[0]) assert (new_flow[0] == new_flow[1]);
      assert (active[0] == active[1]);
    end
  end

  // Stage pairs. Each stage is compared where its valid is set, because a stage without a descriptor
  // may hold anything, and D0's hashes of an uncounted key may differ from B0's.
  logic w_valid_last_q;

  always_ff @(posedge clk_encode) begin
    w_valid_last_q <= u_reference.w_valid_q;
  end

`ifdef D0_UNDER_TEST
  // D0's I1 partials of B0's I1 key: for each of four groups of 26 key bits, the 13 bits of array
  // 0 and then of array 1, in D0's layout
  localparam int PARTIALS = 4;
  localparam int PARTIAL_BITS = 104 / PARTIALS;

  logic [PARTIALS*26-1:0] i1_partial;

  always_comb begin
    for (int g = 0; g < PARTIALS; g++) begin
      for (int a = 0; a < 2; a++) begin
        for (int j = 0; j < 13; j++) begin
          i1_partial[26 * g + 13 * a + j] = 1'b0;
          for (int i = 0; i < PARTIAL_BITS; i++) begin
            i1_partial[26 * g + 13 * a + j] ^= u_reference.i1_key_q[PARTIAL_BITS * g + i]
                                               & salt_q[1352 * a + 13 * (PARTIAL_BITS * g + i) + j];
          end
        end
      end
    end
  end
`endif

  always_comb begin
    if (compare) begin
      assert (u_test.i1_valid_q == u_reference.i1_valid_q);
      assert (u_test.h_valid_q == u_reference.h_valid_q);
      assert (u_test.r_valid_q == u_reference.r_valid_q);
      assert (u_test.w_valid_q == u_reference.w_valid_q);
      assert (u_test.new_valid_q == u_reference.new_valid_q);
      assert (u_test.i1_first_q == u_reference.i1_first_q);
      assert (u_test.h_first_q == u_reference.h_first_q);
      assert (u_test.row_valid_q == u_reference.row_valid_q);
`ifdef D0_UNDER_TEST
      if (u_reference.i1_valid_q) assert (u_test.i1_partial_q == i1_partial);
`else
      if (u_reference.i1_valid_q) assert (u_test.i1_key_q == u_reference.i1_key_q);
`endif
      if (u_reference.i1_valid_q) assert (u_test.hash == u_reference.hash);
      if (u_reference.h_valid_q) assert (u_test.h_row_q == u_reference.h_row_q);
      if (u_reference.h_valid_q) assert (u_test.h_bit_q == u_reference.h_bit_q);
      if (u_reference.r_valid_q) begin
        assert (u_test.r_row_q == u_reference.r_row_q);
        assert (u_test.r_bit_q == u_reference.r_bit_q);
        assert (u_test.r_row_valid_q == u_reference.r_row_valid_q);
        assert (u_test.r_forward1_q == u_reference.r_forward1_q);
        assert (u_test.r_forward2_q == u_reference.r_forward2_q);
      end
      if (u_reference.w_valid_q) assert (u_test.w_row_q == u_reference.w_row_q);
      if (u_reference.w_valid_q) assert (u_test.w_data_q == u_reference.w_data_q);
      if (w_valid_last_q) assert (u_test.history_data_q == u_reference.history_data_q);
      if (u_reference.new_valid_q) assert (u_test.new_flow_q == u_reference.new_flow_q);
    end
  end

  // A flow is found new and one is found known, each after a salt write.
  logic salt_written_q = 1'b0;

  always_ff @(posedge core_clk) begin
    if (salt_write) salt_written_q <= 1'b1;
  end

  always_comb begin
    cover (compare && salt_written_q && new_valid[0] && new_flow[0]);
    cover (compare && salt_written_q && new_valid[0] && !new_flow[0]);
  end

endmodule
