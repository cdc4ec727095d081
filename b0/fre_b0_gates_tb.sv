// fre_tb's cases on B0, with each SRAM port clock gate checked against its macros at every core edge
`timescale 1ns/1ps

module fre_b0_gates_tb;

  fre_tb bench ();

  localparam int GATES = 16;

  int unsigned gate_faults [GATES];
  int unsigned faults_counted = 0;

  // A filter gate clocks one macro, which fills all three places of its check.
  `define GATE_CHECK(number, unit, gate, ram0, ram1, ram2, enable, clock) \
    fre_b0_gate_check #(.NAME(`"unit.gate`")) check_``number ( \
      .core_clk (bench.core_clk), \
      .latched  (bench.dut.unit.gate.u_cell.enable_latched), \
      .enables  ({bench.dut.unit.ram2.u_macro.enable, bench.dut.unit.ram1.u_macro.enable, \
                  bench.dut.unit.ram0.u_macro.enable}), \
      .clocks   ({bench.dut.unit.ram2.u_macro.clock, bench.dut.unit.ram1.u_macro.clock, \
                  bench.dut.unit.ram0.u_macro.clock}), \
      .faults   (gate_faults[number]) \
    );

  // merge units
  `GATE_CHECK(0, u_merge0, u_gate_read_a, u_ram_a0, u_ram_a1, u_ram_a2, ren_in, rclk)
  `GATE_CHECK(1, u_merge0, u_gate_write_a, u_ram_a0, u_ram_a1, u_ram_a2, wen_in, wclk)
  `GATE_CHECK(2, u_merge0, u_gate_read_b, u_ram_b0, u_ram_b1, u_ram_b2, ren_in, rclk)
  `GATE_CHECK(3, u_merge0, u_gate_write_b, u_ram_b0, u_ram_b1, u_ram_b2, wen_in, wclk)
  `GATE_CHECK(4, u_merge1, u_gate_read_a, u_ram_a0, u_ram_a1, u_ram_a2, ren_in, rclk)
  `GATE_CHECK(5, u_merge1, u_gate_write_a, u_ram_a0, u_ram_a1, u_ram_a2, wen_in, wclk)
  `GATE_CHECK(6, u_merge1, u_gate_read_b, u_ram_b0, u_ram_b1, u_ram_b2, ren_in, rclk)
  `GATE_CHECK(7, u_merge1, u_gate_write_b, u_ram_b0, u_ram_b1, u_ram_b2, wen_in, wclk)
  `GATE_CHECK(8, u_merge2, u_gate_read_a, u_ram_a0, u_ram_a1, u_ram_a2, ren_in, rclk)
  `GATE_CHECK(9, u_merge2, u_gate_write_a, u_ram_a0, u_ram_a1, u_ram_a2, wen_in, wclk)
  `GATE_CHECK(10, u_merge2, u_gate_read_b, u_ram_b0, u_ram_b1, u_ram_b2, ren_in, rclk)
  `GATE_CHECK(11, u_merge2, u_gate_write_b, u_ram_b0, u_ram_b1, u_ram_b2, wen_in, wclk)

  // filter arrays
  `GATE_CHECK(12, u_filter, g_port_clock[0].u_gate_read, u_ram_0, u_ram_0, u_ram_0, ren_in, rclk)
  `GATE_CHECK(13, u_filter, g_port_clock[0].u_gate_write, u_ram_0, u_ram_0, u_ram_0, wen_in, wclk)
  `GATE_CHECK(14, u_filter, g_port_clock[1].u_gate_read, u_ram_1, u_ram_1, u_ram_1, ren_in, rclk)
  `GATE_CHECK(15, u_filter, g_port_clock[1].u_gate_write, u_ram_1, u_ram_1, u_ram_1, wen_in, wclk)

  `undef GATE_CHECK

  // Gate faults count in fre_tb's verdict, which is printed well after the last of them.
  always @(posedge bench.core_clk) begin
    int unsigned total;
    total = 0;
    for (int g = 0; g < GATES; g++) begin
      total += gate_faults[g];
    end
    if (total != faults_counted) begin
      bench.errors += int'(total - faults_counted);
      faults_counted = total;
    end
  end

endmodule
