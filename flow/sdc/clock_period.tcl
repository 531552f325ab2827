# The core clock's period is set once, in design.json, which sign-off and the benches read as well. Every tool
# reads the constraints from the project's root.
set design_file [open design.json]
set design_text [read $design_file]
close $design_file
if {![regexp {"port": "clk",\s*"period_ns": ([0-9.]+)} $design_text -> clk_period]} {
  error "design.json gives no period_ns for clk"
}

# A sign-off run of a scratch configuration may time the same layout at another period through CLK_PERIOD_NS, as for
# a receiver that keeps the 138 MHz clock. The flow never sets it.
if {[info exists ::env(CLK_PERIOD_NS)]} {
  set clk_period $::env(CLK_PERIOD_NS)
}
