`verilator_config

// kit models and the shared package
lint_off -rule TIMESCALEMOD
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -file "*/RM_IHPSG13_*.v"
lint_off -rule UNUSEDPARAM -file "*/icm_pkg.sv"

// assertions are disabled during reset
lint_off -rule SYNCASYNCNET -file "*/icm_*.sv" -match "*'*rst_n'*"

// the station packs the fields below the epoch from the raw request word
lint_off -rule UNUSEDSIGNAL -file "*/icm_station.sv" -match "*'request'[63:0]*"

// tag bits [1:0] arrive as zero and are replaced by the channel number
lint_off -rule UNUSEDSIGNAL -file "*/icm_rsp_merge.sv" -match "*'response'[74:73]*"
lint_off -rule UNUSEDSIGNAL -file "*/icm_egress.sv" -match "*'in_data'[74:73]*"

// scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*/icm_part.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/icm_top.sv" -match "*'scan_in'[45:40]*"

// partition pins that no unit inside the partition reads yet
lint_off -rule UNUSEDSIGNAL -file "*/icm_part.sv" -match "*'mbist_decided'*"
lint_off -rule UNUSEDSIGNAL -file "*/icm_part.sv" -match "*'mbist_refused'*"
lint_off -rule UNUSEDSIGNAL -file "*/icm_part.sv" -match "*'test_mode'*"
