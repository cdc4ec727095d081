// B0's SRAM port clocks with scan_en high: every macro clock pin has an edge on every core edge
`timescale 1ns/1ps

module fre_b0_scan_tb;

  localparam int MACROS = 20;
  localparam int RESET_CYCLES = 16;
  localparam int INIT_CYCLES = 200;
  localparam int WINDOW_CYCLES = 32;

  typedef enum int {UNCHECKED, CLOSED, SCAN} phase_t;

  real          core_period = 0.8889;
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         rec_valid;
  logic [191:0] rec_data;
  logic [15:0]  scan_out;
  logic [32:0]  ring_out;

  fre_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .desc_valid  (1'b0),
    .desc_key    (104'd0),
    .desc_len    (14'd0),
    .desc_flags  (4'd0),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_ready   (1'b1),
    .epoch_pulse (1'b0),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .ring_in     (33'd0),
    .ring_out    (ring_out)
  );

  // clock pins of the filter arrays and of both sets of the three sub-tables
  `define MACRO_PINS(pin) { \
    dut.u_filter.u_ram_1.u_macro.pin, dut.u_filter.u_ram_0.u_macro.pin, \
    dut.u_merge2.u_ram_b2.u_macro.pin, dut.u_merge2.u_ram_b1.u_macro.pin, dut.u_merge2.u_ram_b0.u_macro.pin, \
    dut.u_merge2.u_ram_a2.u_macro.pin, dut.u_merge2.u_ram_a1.u_macro.pin, dut.u_merge2.u_ram_a0.u_macro.pin, \
    dut.u_merge1.u_ram_b2.u_macro.pin, dut.u_merge1.u_ram_b1.u_macro.pin, dut.u_merge1.u_ram_b0.u_macro.pin, \
    dut.u_merge1.u_ram_a2.u_macro.pin, dut.u_merge1.u_ram_a1.u_macro.pin, dut.u_merge1.u_ram_a0.u_macro.pin, \
    dut.u_merge0.u_ram_b2.u_macro.pin, dut.u_merge0.u_ram_b1.u_macro.pin, dut.u_merge0.u_ram_b0.u_macro.pin, \
    dut.u_merge0.u_ram_a2.u_macro.pin, dut.u_merge0.u_ram_a1.u_macro.pin, dut.u_merge0.u_ram_a0.u_macro.pin}

  logic [MACROS-1:0] read_clocks;
  logic [MACROS-1:0] write_clocks;

  assign read_clocks = `MACRO_PINS(rclk);
  assign write_clocks = `MACRO_PINS(wclk);

  `undef MACRO_PINS

  function automatic string macro_name(int m);
    if (m >= 18) begin
      return $sformatf("u_filter.u_ram_%0d", m - 18);
    end
    return $sformatf("u_merge%0d.u_ram_%s%0d", m / 6, (m % 6) < 3 ? "a" : "b", m % 3);
  endfunction

  // verdict
  int     faults = 0;
  int     scan_edges = 0;
  phase_t phase = UNCHECKED;
  phase_t edge_phase = UNCHECKED;
  real    edge_time = 0.0;

  function automatic void fault(string text);
    faults++;
    if (faults <= 25) begin
      $display("MISMATCH at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  always @(posedge core_clk) begin
    edge_phase = phase;
    edge_time = $realtime;
    scan_edges += int'(phase == SCAN);
  end

  // Each pin is judged at the falling edge for the rising edge just past: one edge at the core
  // edge while scan_en is high, none in an idle window with scan_en low.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    int  read_rises = 0;
    int  write_rises = 0;
    int  read_judged = 0;
    int  write_judged = 0;
    real read_time = 0.0;
    real write_time = 0.0;

    always @(posedge read_clocks[m]) begin
      read_rises++;
      read_time = $realtime;
    end

    always @(posedge write_clocks[m]) begin
      write_rises++;
      write_time = $realtime;
    end

    always @(negedge core_clk) begin
      int expected;
      expected = edge_phase == SCAN ? 1 : 0;
      if (edge_phase != UNCHECKED) begin
        if (read_rises - read_judged != expected || (expected == 1 && read_time != edge_time)) begin
          fault($sformatf("%s read clock: %0d edges in a %s cycle", macro_name(m), read_rises - read_judged,
                          edge_phase.name()));
        end
        if (write_rises - write_judged != expected || (expected == 1 && write_time != edge_time)) begin
          fault($sformatf("%s write clock: %0d edges in a %s cycle", macro_name(m), write_rises - write_judged,
                          edge_phase.name()));
        end
      end
      read_judged = read_rises;
      write_judged = write_rises;
    end
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever begin
        #(core_period / 2.0) core_clk = ~core_clk;
      end
      forever begin
        #2.5 ring_clk = ~ring_clk;
      end
    join_none
  end

  // Reset, the filter clear, then an idle window before, during and after scan_en
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (INIT_CYCLES) @(negedge core_clk);
    phase = CLOSED;
    repeat (WINDOW_CYCLES) @(negedge core_clk);
    scan_en = 1'b1;
    phase = SCAN;
    repeat (WINDOW_CYCLES) @(negedge core_clk);
    scan_en = 1'b0;
    phase = CLOSED;
    repeat (WINDOW_CYCLES + 1) @(negedge core_clk);

    if (fre_sram_pkg::complaint_count != 0) begin
      fault($sformatf("SRAM access: %s (%0d in all)", fre_sram_pkg::complaint_text, fre_sram_pkg::complaint_count));
    end
    if (scan_edges != WINDOW_CYCLES) begin
      fault($sformatf("%0d core edges with scan_en high, planned %0d", scan_edges, WINDOW_CYCLES));
    end
    $display("NOTE %0d macros, %0d core edges with scan_en high", MACROS, scan_edges);
    if (faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", faults);
    end
    $finish;
  end

endmodule
