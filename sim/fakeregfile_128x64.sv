// Core edges seen at the SRAM port clocks of any macro, for the port clock checks of the model below
package fre_sram_clock_pkg;

  realtime     last_core_edge = 0.0;
  realtime     core_period = 0.0;
  int unsigned core_edges = 0;

  // The period is taken from a gap between two edges within 1% of the stated one, since the
  // testbench rounds its clock to whole picoseconds. A gap of several cycles is not taken, nor a
  // shorter one, which netlist runs from a random start can show.
  function automatic void note_core_edge(real stated_period);
    realtime gap;
    gap = $realtime - last_core_edge;
    if (core_edges != 0 && gap > 0.99 * stated_period && gap < 1.01 * stated_period) begin
      core_period = gap;
    end
    last_core_edge = $realtime;
    core_edges++;
  endfunction

endpackage

// Simulation model of the kit's two-port 128x64 register file, with the pins of its LEF.
// Read data is undefined when the same address is written on the read edge, and when no read
// was enabled; both give random data here so that the design cannot depend on them. The power
// run (+sram_hold_read_data) holds the last read data between reads instead, as the macro does.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);
  import fre_sram_pkg::*;
  import fre_sram_clock_pkg::*;

  logic [63:0] mem [0:127];
  string       identity;
  int          ram_place;
  bit          in_filter = 1'b0;
  bit          in_table = 1'b0;
  bit          table_set = 1'b0;
  bit          hold_read_data = 1'b0;

  initial begin
    hold_read_data = $test$plusargs("sram_hold_read_data");
  end

  // role from the instance path: a filter array, or set A or B of a sub-table
  initial begin
    identity = squeeze($sformatf("%m"));
    ram_place = position(identity, "uram");
    if (contains(identity, "umerge") && ram_place >= 0 && ram_place + 4 < identity.len()) begin
      in_table = 1'b1;
      table_set = (identity[ram_place + 4] == "b");
    end else if (contains(identity, "ufilter")) begin
      in_filter = 1'b1;
    end
  end

  // Error injection. A flip is applied when the testbench posts it, on its falling core edge, not at
  // this macro's next write edge, since a gated write clock may stay still for many cycles. The
  // flipped bits are kept apart from mem so that only the write port drives mem, and a write
  // replaces them with the new word.
  logic [63:0] flips [0:127];

  initial begin
    for (int i = 0; i < 128; i++) begin
      flips[i] = '0;
    end
  end

  always @(posedge inject_pending) begin
    if (contains(identity, inject_key)) begin
      flips[inject_addr[6:0]] <= flips[inject_addr[6:0]] ^ inject_flip;
      inject_pending = 1'b0;
    end
  end

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (((mem[waddr_in] ^ flips[waddr_in]) & ~wmask_in) | (wdata_in & wmask_in)) ^ flips[waddr_in];
    end
  end

  // Access rules. A read is issued by the R stage of a counted descriptor, which reads the filter
  // and its own set of each sub-table, or by the peel, which reads only the closed set. In a window
  // with no descriptor in the pipeline, no peel and no record, both root clock gates are closed, so
  // the registers that drive the SRAM pins hold and the pins do not move.
  logic [79:0]  pins_before = '0;
  bit           still_before = 1'b0;

  always @(posedge rclk) begin
    logic [79:0]  pins;
    bit           allowed;
    pins = {ren_in, raddr_in, wen_in, waddr_in, wdata_in};
    if (rules_on && (in_filter || in_table)) begin
      allowed = in_filter ? filter_read_allowed : table_set ? table_read_allowed_b : table_read_allowed_a;
      if (ren_in && !allowed) begin
        complain($sformatf("%s read at address %0d with no counted descriptor or peel for it", identity,
                           raddr_in));
      end
      if (pins_still && still_before && pins != pins_before) begin
        complain($sformatf("%s pins moved in an idle window (enables %b%b, read address %0d, write address %0d)",
                           identity, ren_in, wen_in, raddr_in, waddr_in));
      end
    end
    still_before = rules_on && pins_still;
    pins_before = pins;
  end

  // read port
  always @(posedge rclk) begin
    if (!ren_in) begin
      if (!hold_read_data) begin
        rdata_out <= {$urandom, $urandom};
      end
    end else if (wen_in && waddr_in == raddr_in) begin
      rdata_out <= mem[raddr_in] ^ flips[raddr_in] ^ {$urandom, $urandom};
    end else begin
      rdata_out <= mem[raddr_in] ^ flips[raddr_in];
    end
  end

  // Port clock checks of a stepping whose SRAM clocks are gated by port (+sram_clocks_gated). A pin
  // may have an edge only where its port is enabled, and never in an idle window. An enable that is
  // high three quarters of a cycle after a core edge is the one that the gate latches, so the next
  // core edge must bring that port its edge, or the access is lost. A reset that takes an access
  // back drops the enable half a cycle after the edge, before that sample.
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int DISABLED = 0;
  localparam int IDLE = 1;
  localparam int LOST = 2;

  bit           clocks_gated = 1'b0;
  real          period_ns = 0.0;
  bit [1:0]     owed = 2'b00;
  realtime      read_edge = 0.0;
  realtime      write_edge = 0.0;
  int unsigned  faults [2][3];

  function automatic string port_name(int port);
    return port == READ ? "read" : "write";
  endfunction

  function automatic void judge_edge(int port, bit enable);
    if (!enable) begin
      faults[port][DISABLED]++;
      complain($sformatf("%s %s clock edge with the port disabled", identity, port_name(port)));
    end
    if (rules_on && pins_still) begin
      faults[port][IDLE]++;
      complain($sformatf("%s %s clock edge in an idle window", identity, port_name(port)));
    end
    note_core_edge(period_ns);
  endfunction

  function automatic void judge_sample(int port, bit enable, realtime since);
    realtime edge_time;
    edge_time = port == READ ? read_edge : write_edge;
    if (owed[port] && edge_time <= since) begin
      faults[port][LOST]++;
      complain($sformatf("%s %s access lost: enabled at %0.3f ns with no clock edge after it", identity,
                         port_name(port), since));
    end
    owed[port] = enable;
  endfunction

  // The access rules above judge the pins in an idle window at read edges, which a gated read clock
  // does not have there, so the same rule is judged again at each sample.
  logic [79:0]  pins_sampled = '0;
  bit           still_sampled = 1'b0;

  function automatic void judge_pins();
    logic [79:0] pins;
    pins = {ren_in, raddr_in, wen_in, waddr_in, wdata_in};
    if (rules_on && pins_still && still_sampled && pins != pins_sampled && (in_filter || in_table)) begin
      complain($sformatf("%s pins moved in an idle window (enables %b%b, read address %0d, write address %0d)",
                         identity, ren_in, wen_in, raddr_in, waddr_in));
    end
    still_sampled = rules_on && pins_still;
    pins_sampled = pins;
  endfunction

  always @(posedge rclk) begin
    if (clocks_gated) begin
      judge_edge(READ, ren_in);
      read_edge = $realtime;
    end
  end

  always @(posedge wclk) begin
    if (clocks_gated) begin
      judge_edge(WRITE, wen_in);
      write_edge = $realtime;
    end
  end

  // The enables are sampled by time, not by their own edges, because an event control on them
  // changes how Verilator orders the netlist runs from random starts.
  initial begin
    realtime cycle;
    realtime sample;
    realtime aligned;
    realtime next;
    for (int port = 0; port < 2; port++) begin
      for (int kind = 0; kind < 3; kind++) begin
        faults[port][kind] = 0;
      end
    end
    clocks_gated = $test$plusargs("sram_clocks_gated");
    void'($value$plusargs("period_ns=%f", period_ns));
    if (clocks_gated) begin
      if (period_ns <= 0.0) begin
        complain($sformatf("%m has no +period_ns for its port clock checks"));
      end else begin
        wait (core_edges != 0);
        for (int waited = 0; core_period == 0.0 && waited < 1000; waited++) begin
          #(period_ns);
        end
        if (core_period == 0.0) begin
          complain($sformatf("%s found no core period at the port clocks", identity));
        end
        sample = $realtime;
        aligned = -1.0;
        while (core_period != 0.0) begin
          cycle = core_period;
          next = sample + cycle;
          if (last_core_edge > aligned) begin
            aligned = last_core_edge;
            next = aligned + 0.75 * cycle;
          end
          while (next <= $realtime || next < sample + 0.5 * cycle) begin
            next += cycle;
          end
          #(next - $realtime);
          judge_sample(READ, ren_in, sample);
          judge_sample(WRITE, wen_in, sample);
          judge_pins();
          sample = $realtime;
        end
      end
    end
  end

  final begin
    int unsigned total;
    total = 0;
    for (int kind = 0; kind < 3; kind++) begin
      total += faults[READ][kind] + faults[WRITE][kind];
    end
    if (total != 0) begin
      $display("SRAM clock faults of %s: read %0d disabled, %0d idle, %0d lost; write %0d disabled, %0d idle, %0d lost",
               identity, faults[READ][DISABLED], faults[READ][IDLE], faults[READ][LOST], faults[WRITE][DISABLED],
               faults[WRITE][IDLE], faults[WRITE][LOST]);
    end
  end

endmodule
