# Settings that both revisions of the slice share

design = "design.json"

# The slice is large and its sign-off runs beside other jobs: each tool gets
# twice its time. A mutant whose proof of no effect takes longer than its
# time counts as a survivor, and one (a lane scorer's runner-up register
# loaded in every cycle) was proved in one run and left undecided in
# another under load.
patience = 2

# memories inside the lanes, with the project's true-write models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# hardened lane, from its own flow
[[macro]]
name = "tpmi_lane"
lef = "build/lane/views/tpmi_lane.lef"
gds = "build/lane/final/tpmi_lane.gds"
lib = { slow = "build/lane/views/tpmi_lane_ss.lib", typical = "build/lane/views/tpmi_lane_tt.lib", fast = "build/lane/views/tpmi_lane_ff.lib" }

# The workload with res_ready held low for 20 us of it, beside the stall
# case of the design's list, and the closing rows in a row that load the
# lane scorer's jobs. Twelve runs fill the design's list. The four order
# cases that need a stall of their own run here too, because the list's one
# stall run has its own window (order_taps is 150 us long), and so do the
# four cases in which several results of one lane wait for their order.
[[extra_bench]]
top = "tpmi_slice_tb"
files = ["tb/tpmi_slice_tb.sv"]
plusargs = ["+case=workload +ready=stall", "+case=lost_groups +ready=random",
            "+case=order_moves +ready=stall", "+case=order_taps +ready=stall",
            "+case=order_many_moves +ready=stall",
            "+case=order_many_moves_short +ready=stall",
            "+case=order_full_holds_more +ready=always",
            "+case=order_waits_short +ready=always",
            "+case=order_waits_stall +ready=stall",
            "+case=order_waits_pairs +ready=always"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# slice port drivers and loads, from the interface document
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# status flags, registered, read by the chip's status collector
[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# tester budget in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# reserved tag bits
[[allow]]
what = "unread_input"
names = ["ing_tag[0]", "ing_tag[1]", "ing_tag[2]", "ing_tag[3]"]
reason = "tag bits 3:0 are reserved and sent as 0 by the interface, so no logic reads them"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray", "u_ingress.overflow_flag"]
reason = "the elastic buffer's Gray-coded write and read pointers, one bit changing a step, and its sticky overflow flag, a level; each bit enters a three-flop tpmi_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_entry[*].held"]
reason = "buffer entries are written on clk_ing and read on clk_core only once the synchronized write pointer has passed them, so an entry is still while it is read"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ing_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released into its own domain through a three-flop tpmi_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_ing_sync.stage3", "u_reset.read_reset_q_n"]
reason = "the ingress reset as the core sees it and the buffer's read-side reset as the ingress domain sees it, each through its own three-flop tpmi_sync"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan data, which the lanes take only in shift mode; functional mode holds scan_en at 0"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
