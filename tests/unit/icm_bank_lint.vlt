`verilator_config

// kit models
lint_off -rule UNUSEDSIGNAL -file "*/libs.ref/*"
lint_off -rule UNDRIVEN -file "*/libs.ref/*"
lint_off -rule EOFNEWLINE -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
lint_off -rule DECLFILENAME -file "*/libs.ref/*"

// the package serves every unit
lint_off -rule UNUSEDPARAM -file "*rtl/icm_pkg.sv"

// rst_n also disables the assertions
lint_off -rule SYNCASYNCNET -file "*rtl/icm_*.sv" -match "*'*rst_n'*"
lint_off -rule BLKSEQ -file "*/libs.ref/*"

// stage fields that only the first and second cycles use
lint_off -rule UNUSEDSIGNAL -file "*rtl/icm_bank.sv" -match "*'form'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/icm_bank.sv" -match "*'form_fields'*"

// the parity and slot bits of a merged link word, whose parity is checked on the SRAM word
lint_off -rule UNUSEDSIGNAL -file "*rtl/icm_bank.sv" -match "*'merged_word'*"

// write queue entries keep no parity bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/icm_link_wq.sv" -match "*'push_*_word'*"

// a run ends on done, busy is not needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/icm_bank.sv" -match "*_bist_busy'*"
