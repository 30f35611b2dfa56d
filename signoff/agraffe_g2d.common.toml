# Agraffe-G2D sign-off settings shared by the release and its ECO

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Ports
# Scan ports get 40% of their chain's period in both modes, and in shift the
# functional ports follow them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every input is driven by a BUFx4 and every output sees 4 fF, the input of
# such a buffer at the end of about 20 um of top-level wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches the chains after global placement, where scan_out loses its tie to 0"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.cmd_req", "u_cmd_cdc.cmd_ack", "u_cmd_cdc.cmd_receiver_ready",
        "u_cmd_cdc.status_req", "u_cmd_cdc.status_ack", "u_cmd_cdc.status_receiver_ready"]
reason = "request and acknowledge toggles and the receivers' ready levels of the command and status handshakes, each into a two-flop g2d_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.clk_cmd_data", "u_cmd_cdc.status_hold"]
reason = "held command and status words, which the receiver takes only when its synchronized request differs from its acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous active-low resets, each synchronized into both domains by g2d_reset_sync"

# Structure
[[allow]]
what = "unread_input"
names = ["src_tlast", "srch_tlast", "dst_tlast", "dsth_tlast"]
reason = "the unpackers find the end of a tile from its header entries, and tlast on the input streams is not checked"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32-bit words, so byte address bits 1:0 are ignored, and no register field lies above bit 28"

# Extra bench: cases that the testbench does not hold, from the same model
[[extra_bench]]
top = "agraffe_g2d_extra_tb"
files = ["tb/tb_stream_driver.sv", "tb/tb_stream_checker.sv", "tests/extra/agraffe_g2d_extra_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=far"]

# Faults. The extra bench runs inside coverage and mutants, where a failing
# run stops the check instead of failing an item, so its faults are shown by
# running it on its own.
[[fault]]
patch = "tests/faults/window_row_bit11.patch"
command = "sh scripts/extra_bench.sh build/extra_bench far"
says = "case far: outputs stopped"

[[fault]]
patch = "tests/faults/window_column_bit11.patch"
command = "sh scripts/extra_bench.sh build/extra_bench far"
says = "case far: outputs stopped"
