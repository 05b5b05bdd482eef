`verilator_config

// The chains are stitched in the layout, so the RTL leaves scan_in unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/tse.sv" -match "*'scan_in'*"

// Each domain takes the other's synchronized reset as data into a synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/tse.sv" -match "*_rst_n'*"
