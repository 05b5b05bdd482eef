# Sign-off of tse, common part: modes, port budgets beyond the specification's,
# structure, macros, scan, crossings and the reset testbench. Each level
# includes its own limits file beside this one, so that no limit is included
# twice.

# Modes, from one constraints file
[[mode]]
name = "func"
sdc = ["flow/constraints/tse.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tse.sdc"]

# Port budgets beyond the specification's
# In func the scan ports are timed like the streams. In shift the data ports
# keep their func budgets against the shift clocks, so that no input counts as
# asynchronous there. Clock, reset and test pins have the drivers of the rest.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.9]
load_ff = 20

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en", "scan_mode"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["in_valid", "in_ping", "in_data*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["ang_valid", "ang_ping", "ang_data*", "tgt_valid", "tgt_last", "tgt_data*"]
modes = ["shift"]
output_ns = [0.0, 3.9]
load_ff = 20

[[timing.port]]
name = ["ang_ready", "tgt_ready"]
modes = ["shift"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 9.0]
load_ff = 20

# Structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "register accesses are word aligned, and the interface specification ignores address bits 1 to 0"

# SRAM macros of the kit
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan chains
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low"

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_request", "u_apb.window_request", "u_apb.status_acknowledge", "u_apb.u_cdc.cfg_acknowledge", "u_apb.u_cdc.window_acknowledge", "u_apb.u_cdc.status_request", "u_apb.u_cdc.cfg_ready"]
reason = "request and acknowledge toggles and the core ready flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage2", "u_core_reset.stage2"]
modes = ["func"]
reason = "each domain takes the other's synchronized reset as data through a two-stage synchronizer and clears its end of the crossings"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bank_length", "u_apb.bank_shift", "u_apb.bank_threshold", "u_apb.bank_echo_min", "u_apb.bank_echo_max", "u_apb.bank_spread"]
reason = "the configuration bank holds still from its request toggle to the acknowledge, and the core takes it once the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_apb.window_write", "u_apb.window_wdata", "u_apb.window_select", "u_apb.window_half", "u_apb.window_index"]
reason = "a memory window access holds still from its request toggle to the acknowledge, and the core takes it once the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.window_rdata"]
reason = "the read data holds still from the acknowledge toggle to the next request, and the APB side takes it once the synchronized acknowledge has changed"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_cdc.status_overrun", "u_apb.u_cdc.status_saturated", "u_apb.u_cdc.status_angle_drop", "u_apb.u_cdc.status_target_drop", "u_apb.u_cdc.status_stale", "u_apb.u_cdc.status_record"]
reason = "the status snapshot holds still from its request toggle to the acknowledge, and the APB side takes it once the synchronized toggle has changed"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin asserts at any time and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset pins drive the flops' clears directly while the tester holds them static"

# Reset testbench
# Its runs count in the coverage and mutants checks beside those of
# design.json's bench, while the bench check runs design.json's bench alone.
# The testbench reads no ID or lane count, so it runs unchanged on the
# patched sources of revision 2 and tse_mac2.
[[extra_bench]]
top = "tse_reset_tb"
files = ["tb/tse_reset_tb.sv"]
plusargs = ["+test=angle_reset", "+test=counters_presetn"]
