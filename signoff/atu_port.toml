include = "signoff/atu_port.limits.toml"
design = "designs/atu_port.json"

[files]
synth = "build/atu_port/1_synth.v"
odb = "build/atu_port/final.odb"
gds = "build/atu_port/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/atu_port.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/atu_port.sdc"]

# The testbench runs the partition inside the top, whose SRAMs need the kit's model
[[macro]]
name = "fakeram_256x128"

# The partition alone, with the bench in the top's place on its core-side
# ports, so that inv_ack, which no top port shows, is judged as well
[[extra_bench]]
top = "atu_port_tb"
files = ["tb/atu_tb_pkg.sv", "tb/atu_port_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# Partition port budgets, derived in "Partition port budgets"; shift mode keeps them against scan_clk
[[timing.port]]
name = ["req_*", "rsp_*"]
input_ns = [0.030, 0.636]
output_ns = [0.0, 0.636]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["miss_*", "fill_*", "inv_ack"]
input_ns = [0.030, 0.582]
output_ns = [0.0, 0.582]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.030, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "each scan chain segment ends in a lockup latch, transparent while its last flop's clock is low, so the next segment's first flop keeps half a scan cycle of hold margin whatever its scan_clk insertion"

# Clock-domain crossings between pclk and core_clk
[[crossing]]
scheme = "reset"
from = ["prst_n", "core_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_miss_fifo.u_write_pointer_sync.async_in", "u_miss_fifo.read_gray", "u_miss_fifo.read_binary[2]",
        "u_fill_fifo.u_write_pointer_sync.async_in", "u_fill_fifo.read_gray", "u_fill_fifo.read_binary[2]",
        "u_ack_fifo.u_write_pointer_sync.async_in", "u_ack_fifo.read_gray", "u_ack_fifo.read_binary[2]"]
gated_by = ["u_*_fifo.write_closed", "u_*_fifo.write_hold*", "u_*_fifo.read_closed", "u_*_fifo.read_hold*"]
reason = "Gray pointers of the three crossing FIFOs; synthesis shares the pointer's top bit with the binary count; each synchronizer is cleared only while its side of the crossing is closed"

[[crossing]]
scheme = "qualified"
from = ["u_miss_fifo.storage", "u_fill_fifo.storage"]
reason = "FIFO words (the acknowledge FIFO carries none), written before their write pointer moves and read only behind the synchronized pointer"
