# The core clock's period is set once, in design.json, which sign-off and the benches read as well. Every tool
# reads the constraints from the project's root.
set design_file [open design.json]
set design_text [read $design_file]
close $design_file
if {![regexp {"port": "clk",\s*"period_ns": ([0-9.]+)} $design_text -> clk_period]} {
  error "design.json gives no period_ns for clk"
}
