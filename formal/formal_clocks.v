// Clocks and reset pins of the proofs, held to the interface's rules
module formal_clocks #(
  parameter integer RING_PHASE = 2,
  parameter integer CORE_RESET_EDGES = 32,
  parameter integer CORE_RESET_RING_EDGES = 6
) (
  input  wire ring_clk,
  input  wire core_rst_n,
  input  wire ring_rst_n,
  output wire core_clk,
  output reg  first_step
);

  (* gclk *) reg step;

  reg       core_toggle;
  reg       core_last;
  reg       ring_last;
  reg [3:0] ring_held;
  reg       core_pin_last;
  reg       ring_pin_last;
  reg [5:0] core_low_core;
  reg [2:0] core_low_ring;
  reg [2:0] ring_low_ring;

  wire core_rise = core_clk && !core_last;
  wire ring_rise = ring_clk && !ring_last;

  initial begin
    first_step = 1'b1;
    core_toggle = 1'b1;
    core_last = 1'b1;
    ring_last = 1'b1;
    ring_held = 4'd15;
    core_pin_last = 1'b0;
    ring_pin_last = 1'b0;
    core_low_core = 6'd0;
    core_low_ring = 3'd0;
    ring_low_ring = 3'd0;
  end

  // A step is half a core period. The ring clock may change on any step that ends a phase of at
  // least RING_PHASE steps.
  assign core_clk = core_toggle;

  always @(posedge step) begin
    first_step <= 1'b0;
    core_toggle <= !core_toggle;
    core_last <= core_clk;
    ring_last <= ring_clk;
    if (ring_clk != ring_last) ring_held <= 4'd1;
    else if (ring_held != 4'd15) ring_held <= ring_held + 4'd1;
  end

  always @* begin
    if (ring_clk != ring_last) assume (ring_held >= RING_PHASE);
  end

  // Both reset pins are low at power-up. Each stays low for its minimum length, counted in rising
  // edges of every clock that it must cover.
  always @(posedge step) begin
    core_pin_last <= core_rst_n;
    ring_pin_last <= ring_rst_n;

    if (core_rst_n) begin
      core_low_core <= 6'd0;
      core_low_ring <= 3'd0;
    end else begin
      if (core_rise && core_low_core != 6'd63) core_low_core <= core_low_core + 6'd1;
      if (ring_rise && core_low_ring != 3'd7) core_low_ring <= core_low_ring + 3'd1;
    end

    if (ring_rst_n) ring_low_ring <= 3'd0;
    else if (ring_rise && ring_low_ring != 3'd7) ring_low_ring <= ring_low_ring + 3'd1;
  end

  always @* begin
    if (core_rst_n && !core_pin_last) assume (core_low_core >= CORE_RESET_EDGES && core_low_ring >= CORE_RESET_RING_EDGES);
    if (ring_rst_n && !ring_pin_last) assume (ring_low_ring >= 3'd5);
  end

endmodule
