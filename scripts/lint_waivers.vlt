`verilator_config

// Kit cell and macro models
lint_off -file "*models/*"

// Scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/snipefly_tob.sv" -match "*'scan_in'*"

// Reserved fields of the print and state formats
lint_off -rule UNUSEDSIGNAL -file "*rtl/tob_ingress.sv" -match "*'md_print_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tob_ingress.sv" -match "*'md_state_data'*"

// The ingress follows its own C1 to C5 slots, so the ladder's result op and valid are only for the order
lint_off -rule UNUSEDSIGNAL -file "*rtl/tob_ingress.sv" -match "*'res_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tob_ingress.sv" -match "*'res_op'*"

// The cancel check reads only the identity, pointer and level fields of its record
lint_off -rule UNUSEDSIGNAL -file "*rtl/tob_ingress_cancel.sv" -match "*'record'*"
