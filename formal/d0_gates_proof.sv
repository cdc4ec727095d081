// fre_merge and fre_filter of D0, with every gated SRAM clock pin held to its macro's enable
//
// Each input of the two units comes from a flop on the core clock, as every source of them in
// fre_top is a flop or logic of flops, so it changes only after a rising edge, which the clock gate
// model needs. The root clocks come from gates with free enables, and the SRAM macros are cut. D0's
// merge unit takes the peel's and the clear's terms of the next edge and makes its port enables in
// flops of the three clocks.
module d0_gates_proof (
  input logic          encode_enable,
  input logic          peel_enable,
  input logic          rst,
  input logic          test_enable,
  input logic          i0_valid,
  input logic [103:0]  i0_key,
  input logic [13:0]   i0_len,
  input logic          i0_set,
  input logic          i0_first,
  input logic [727:0]  merge_salt,
  input logic [2703:0] filter_salt,
  input logic          new_flow,
  input logic          new_valid,
  input logic          peel_set,
  input logic          peel_set_next,
  input logic          peel_read_next,
  input logic [6:0]    peel_read_index,
  input logic          peel_write_next,
  input logic [6:0]    peel_write_index,
  input logic [170:0]  peel_write_cell,
  input logic          clear_write_next,
  input logic [6:0]    clear_index
);

  logic core_clk;

  formal_clocks u_clocks (
    .ring_clk   (1'b0),
    .core_rst_n (1'b0),
    .ring_rst_n (1'b0),
    .core_clk   (core_clk),
    .first_step ()
  );

  // input flops
  logic          encode_enable_q;
  logic          peel_enable_q;
  logic          rst_q;
  logic          test_enable_q;
  logic          i0_valid_q;
  logic [103:0]  i0_key_q;
  logic [13:0]   i0_len_q;
  logic          i0_set_q;
  logic          i0_first_q;
  logic [727:0]  merge_salt_q;
  logic [2703:0] filter_salt_q;
  logic          new_flow_q;
  logic          new_valid_q;
  logic          peel_set_q;
  logic          peel_set_next_q;
  logic          peel_read_next_q;
  logic [6:0]    peel_read_index_q;
  logic          peel_write_next_q;
  logic [6:0]    peel_write_index_q;
  logic [170:0]  peel_write_cell_q;
  logic          clear_write_next_q;
  logic [6:0]    clear_index_q;

  always_ff @(posedge core_clk) begin
    encode_enable_q <= encode_enable;
    peel_enable_q <= peel_enable;
    rst_q <= rst;
    test_enable_q <= test_enable;
    i0_valid_q <= i0_valid;
    i0_key_q <= i0_key;
    i0_len_q <= i0_len;
    i0_set_q <= i0_set;
    i0_first_q <= i0_first;
    merge_salt_q <= merge_salt;
    filter_salt_q <= filter_salt;
    new_flow_q <= new_flow;
    new_valid_q <= new_valid;
    peel_set_q <= peel_set;
    peel_set_next_q <= peel_set_next;
    peel_read_next_q <= peel_read_next;
    peel_read_index_q <= peel_read_index;
    peel_write_next_q <= peel_write_next;
    peel_write_index_q <= peel_write_index;
    peel_write_cell_q <= peel_write_cell;
    clear_write_next_q <= clear_write_next;
    clear_index_q <= clear_index;
  end

  // root clocks
  logic clk_encode;
  logic clk_peel;

  fre_icg u_gate_encode (
    .clk         (core_clk),
    .enable      (encode_enable_q),
    .test_enable (test_enable_q),
    .gated_clk   (clk_encode)
  );

  fre_icg u_gate_peel (
    .clk         (core_clk),
    .enable      (peel_enable_q),
    .test_enable (test_enable_q),
    .gated_clk   (clk_peel)
  );

  fre_merge u_merge (
    .clk                     (core_clk),
    .clk_encode              (clk_encode),
    .clk_peel                (clk_peel),
    .rst                     (rst_q),
    .test_enable             (test_enable_q),
    .i0_valid                (i0_valid_q),
    .i0_key                  (i0_key_q),
    .i0_len                  (i0_len_q),
    .i0_set                  (i0_set_q),
    .salt                    (merge_salt_q),
    .new_flow                (new_flow_q),
    .new_valid               (new_valid_q),
    .peel_set                (peel_set_q),
    .peel_set_next           (peel_set_next_q),
    .peel_read_next          (peel_read_next_q),
    .peel_read_index         (peel_read_index_q),
    .peel_read_cell          (),
    .peel_read_corrected     (),
    .peel_read_uncorrectable (),
    .peel_raw_key            (),
    .peel_read_syndrome      (),
    .peel_read_parity        (),
    .peel_write_next         (peel_write_next_q),
    .peel_write_index        (peel_write_index_q),
    .peel_write_cell         (peel_write_cell_q),
    .clear_write_next        (clear_write_next_q),
    .clear_index             (clear_index_q),
    .active_next             (),
    .pending_next            (),
    .event_corrected         (),
    .event_uncorrectable     ()
  );

  fre_filter u_filter (
    .clk         (core_clk),
    .clk_encode  (clk_encode),
    .rst         (rst_q),
    .test_enable (test_enable_q),
    .i0_valid    (i0_valid_q),
    .i0_key      (i0_key_q),
    .i0_first    (i0_first_q),
    .salt        (filter_salt_q),
    .new_flow    (),
    .new_valid   (),
    .active_next ()
  );

  // Macro pins: merge set A, merge set B, filter arrays
  logic [7:0] read_clock;
  logic [7:0] read_enable;
  logic [7:0] write_clock;
  logic [7:0] write_enable;

  assign read_clock = {u_filter.u_ram_1.read_clk, u_filter.u_ram_0.read_clk,
                       u_merge.u_ram_b2.read_clk, u_merge.u_ram_b1.read_clk,
                       u_merge.u_ram_b0.read_clk, u_merge.u_ram_a2.read_clk,
                       u_merge.u_ram_a1.read_clk, u_merge.u_ram_a0.read_clk};

  assign read_enable = {u_filter.u_ram_1.read_enable, u_filter.u_ram_0.read_enable,
                        u_merge.u_ram_b2.read_enable, u_merge.u_ram_b1.read_enable,
                        u_merge.u_ram_b0.read_enable, u_merge.u_ram_a2.read_enable,
                        u_merge.u_ram_a1.read_enable, u_merge.u_ram_a0.read_enable};

  assign write_clock = {u_filter.u_ram_1.write_clk, u_filter.u_ram_0.write_clk,
                        u_merge.u_ram_b2.write_clk, u_merge.u_ram_b1.write_clk,
                        u_merge.u_ram_b0.write_clk, u_merge.u_ram_a2.write_clk,
                        u_merge.u_ram_a1.write_clk, u_merge.u_ram_a0.write_clk};

  assign write_enable = {u_filter.u_ram_1.write_enable, u_filter.u_ram_0.write_enable,
                         u_merge.u_ram_b2.write_enable, u_merge.u_ram_b1.write_enable,
                         u_merge.u_ram_b0.write_enable, u_merge.u_ram_a2.write_enable,
                         u_merge.u_ram_a1.write_enable, u_merge.u_ram_a0.write_enable};

  // Enables for each edge. A flop on the core clock holds what its D had before the edge, which
  // is what the macro samples on its enable pin at that edge. The rule is checked from the second
  // edge on, when every flop on the core clock, a mutant's extra flop too, has been loaded once.
  logic       first_edge_q = 1'b0;
  logic       started_q = 1'b0;
  logic [7:0] read_edge_q;
  logic [7:0] write_edge_q;
  logic       test_edge_q;

  always_ff @(posedge core_clk) begin
    first_edge_q <= 1'b1;
    started_q <= first_edge_q;
    read_edge_q <= read_enable;
    write_edge_q <= write_enable;
    test_edge_q <= test_enable_q;
  end

  // Edge rule. A step is half a core period, so a high step follows a rising edge, and a pin that
  // is high there and low in every low step has risen exactly at that edge.
  always_comb begin
    if (started_q && core_clk) begin
      assert (read_clock == (read_edge_q | {8{test_edge_q}}));
      assert (write_clock == (write_edge_q | {8{test_edge_q}}));
    end
    if (started_q && !core_clk) begin
      assert (read_clock == 8'd0);
      assert (write_clock == 8'd0);
    end
  end

  // Each pin opens on its enable alone, stays closed, and opens on the test enable alone.
  for (genvar m = 0; m < 8; m++) begin : g_reach
    always_comb begin
      cover (started_q && core_clk && !test_edge_q && read_clock[m]);
      cover (started_q && core_clk && !read_clock[m]);
      cover (started_q && core_clk && !read_edge_q[m] && read_clock[m]);
      cover (started_q && core_clk && !test_edge_q && write_clock[m]);
      cover (started_q && core_clk && !write_clock[m]);
      cover (started_q && core_clk && !write_edge_q[m] && write_clock[m]);
    end
  end

endmodule
