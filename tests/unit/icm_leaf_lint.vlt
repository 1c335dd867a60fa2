`verilator_config

// kit models
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"

// rst_n only disables the bist_en switching assertion
lint_off -rule SYNCASYNCNET -file "*rtl/icm_sram_256x*.sv" -match "*'rst_n'*"
