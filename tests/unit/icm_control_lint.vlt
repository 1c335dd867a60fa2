`verilator_config

// kit models
lint_off -rule UNUSEDSIGNAL -file "*/libs.ref/*"
lint_off -rule EOFNEWLINE -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
lint_off -rule DECLFILENAME -file "*/libs.ref/*"

// the package serves every unit
lint_off -rule UNUSEDPARAM -file "*rtl/icm_pkg.sv"

// rst_n also disables the assertions
lint_off -rule SYNCASYNCNET -file "*rtl/icm_*.sv" -match "*'*rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/icm_*.sv" -match "*'icm_top.reset_n'*"

// the snoop reads only opcode, address and write data
lint_off -rule UNUSEDSIGNAL -file "*rtl/icm_config.sv" -match "*'snoop_data'*"
