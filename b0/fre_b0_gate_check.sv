// One SRAM port clock gate of B0, checked at every core edge against the macros that it clocks
module fre_b0_gate_check #(
  parameter string NAME = ""
) (
  input  logic        core_clk,
  input  logic        latched,
  input  logic [2:0]  enables,
  input  logic [2:0]  clocks,
  output int unsigned faults
);

  int unsigned edges = 0;
  int unsigned opened = 0;
  logic        latched_at_edge = 1'b0;
  logic [2:0]  enables_at_edge = '0;
  realtime     edge_time = 0.0;

  initial begin
    faults = 0;
  end

  function automatic void fault(string text);
    faults++;
    if (faults <= 5) begin
      $display("MISMATCH at %0.3f ns: gate %s %s", $realtime, NAME, text);
    end
  endfunction

  // The latch and the macro enables are read before the edge's own updates land.
  always @(posedge core_clk) begin
    latched_at_edge = latched;
    enables_at_edge = enables;
    edge_time = $realtime;
    edges++;
    opened += int'(latched);
  end

  // Each macro's clock pin rises at the core edge when the latch holds 1, and at no other time
  for (genvar m = 0; m < 3; m++) begin : g_macro
    int unsigned rises = 0;
    int unsigned rises_judged = 0;
    realtime     rise_time = 0.0;

    always @(posedge clocks[m]) begin
      rises++;
      rise_time = $realtime;
    end

    always @(negedge core_clk) begin
      if (edges != 0) begin
        if (enables_at_edge[m] !== latched_at_edge) begin
          fault($sformatf("latched enable %b, enable pin of macro %0d %b", latched_at_edge, m, enables_at_edge[m]));
        end
        if (rises - rises_judged != (latched_at_edge ? 1 : 0)) begin
          fault($sformatf("latched enable %b, %0d rising edges at clock pin of macro %0d", latched_at_edge,
                          rises - rises_judged, m));
        end else if (latched_at_edge && rise_time != edge_time) begin
          fault($sformatf("clock pin of macro %0d rose at %0.3f ns, core edge at %0.3f ns", m, rise_time,
                          edge_time));
        end
        rises_judged = rises;
      end
    end
  end

  final begin
    $display("NOTE gate %s: %0d core edges, %0d open, %0d closed, %0d faults", NAME, edges, opened, edges - opened,
             faults);
  end

endmodule
