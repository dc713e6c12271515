# BACK END
# Options of the router's own for the clock tree, routing and ECO stages.
# The stage scripts pass them through unread.

# Without a skew limit the tree builder spends skew on data paths. The
# macro clock pins carry their design offsets as latencies, which the
# builder turns into skew and then removes.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -latency_as_skew

# Procedures that stand for commands of the router's own.
export BACKEND_TOOL_PROCS = tools/backend.tcl

# The detailed router's own antenna repair reroutes nets, trunk nets too,
# onto other layers. It is left out, and the flow repairs with diodes.
export ROUTE_TOOL_ARGS = -skip_antennas
