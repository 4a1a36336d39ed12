# ldpc_dec_compact: the derivative in the shorter outline, with the same synthesized netlist as the
# full outline and a layout of its own (make LAYOUT=compact)
include = "signoff/ldpc_dec_compact.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
def = "build/compact/results/final.def"
gds = "build/compact/results/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec_shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# memories
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole words at byte addresses, so the interface ignores address bits 1 and 0"

# scan is added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each entering its domains only through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_apb.ack"]
reason = "four-phase request and acknowledge between apb_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata", "u_apb.ack_rdata", "u_apb.ack_err"]
reason = "address, direction and write data held while the request is high, read data and error held while the acknowledge is high"

# power from the sustained workload, after the table load
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# The rtl check pairs no RTL register with the streamer's slot_valid, slot_wait and entry_head,
# although the netlist keeps their names, and without this entry reports 23 registers of other
# units without partner too and fails every register of the design. With the whole streamer
# listed, the random runs of run flow-30 differed on sts_data in cycle 0, before any reset, where
# the register copies of slot_head feed it; with these three alone they pass. The proof of the placed netlist
# against the RTL (make equiv), sign-off's equiv check of the routed netlist and the proof of the
# streamer against its previous version from reset (make rtl-equiv) cover these registers.
[[retimed]]
registers = ["u_stream.slot_valid*", "u_stream.slot_wait*", "u_stream.entry_head*"]
reason = "the rtl check finds no partner for these streamer registers, whose slots and queue are read by registered pointers; the equivalence proofs of the placed and the routed netlist and the streamer's proof against its previous version cover them"

# hand-off views of the derivative, committed at each release beside the full outline's and rebuilt
# by make handoff LAYOUT=compact
[[rebuilt]]
committed = "views/compact/ldpc_dec.lef"
built = "build/handoff_compact/ldpc_dec.lef"

[[rebuilt]]
committed = "views/compact/ldpc_dec_*.lib"
built = "build/handoff_compact/ldpc_dec_*.lib"

[[rebuilt]]
committed = "views/compact/ldpc_dec_pins.csv"
built = "build/handoff_compact/ldpc_dec_pins.csv"
