`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_1P_*.v"
lint_off -rule UNUSEDPARAM -file "*/mlsd_pkg.sv"
lint_off -rule SYNCASYNCNET -file "*/mlsd.sv"
