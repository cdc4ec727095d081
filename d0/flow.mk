# D0 flow settings: C0's outline and flow at D0's period

D0_PERIOD_PS := 800
D0_CONSTRAINTS := $(D0_DIR)/constraints

# outline, regions and pins as C0
D0_SETTINGS := CORE_WIDTH=$(C0_CORE_WIDTH) CORE_HEIGHT=$(C0_CORE_HEIGHT) WEST_STRIP=$(C0_WEST_STRIP) \
  EAST_STRIP=$(C0_EAST_STRIP) WEST_END_PORTS=$(C0_WEST_END_PORTS) CLOSE_EDGE_GAPS=$(C0_CLOSE_EDGE_GAPS)

# placement as C0
D0_SETTINGS += PLACE_DENSITY=$(C0_PLACE_DENSITY) CHANNEL_DENSITY=$(C0_CHANNEL_DENSITY) PORT_REGISTERS='$(C0_PORT_REGISTERS)'

# clock tree
# rec_ready has 333 ps from the mean register edge to reach the export buffer's full, count and
# record registers, and at the clock tree those paths ended 31 to 36 ps short after their capture
# clocks were held back by C0's 30 ps. D0 lets an input register's clock lie up to 60 ps past the
# mean, which those registers' own paths to the peel and the east pins can give.
D0_PORT_SKEW := 60
D0_SETTINGS += PORT_SKEW=$(D0_PORT_SKEW)

# routes
# The only horizontal layer over the SRAM columns is M6, and in the first global route the nets
# that cross the column pairs east of channels 0 and 1 overflowed it (268 of 362 overflows after
# three rounds, run p26), where C0's did not. There are no cell pins over a column, so D0 keeps 15%
# of M3 to M7 in reserve where C0 keeps 25%; M2 keeps its half.
D0_ROUTE_ADJUSTMENT := 0.15
D0_SETTINGS += ROUTE_ADJUSTMENT=$(D0_ROUTE_ADJUSTMENT)

# clock tree and routes as C0
D0_SETTINGS += SRAM_GATE_DRIVER=$(C0_SRAM_GATE_DRIVER) CLOCK_RULE_ROUTE=$(C0_CLOCK_RULE_ROUTE) \
  SRAM_SPLIT_WINDOW="$(C0_SRAM_SPLIT_WINDOW)"

# checks
D0_SETTINGS += FLOORPLAN_CHECK_ARGS="--utilisation $(C0_UTILISATION)" \
  TARGETS_ARGS="--core $(C0_CORE_WIDTH)x$(C0_CORE_HEIGHT) --limits signoff/fre_d0.limits.toml"
