# ldpc_dec_parity_1g25: the parity derivative's 1.25 GHz grade, judged on the same layout as
# ldpc_dec_parity (make LAYOUT=parity)
include = "signoff/ldpc_dec_parity_1g25.limits.toml"
design = "design_parity_1g25.json"

[files]
synth = "build/parity/results/1_synth.v"
def = "build/parity/results/final.def"
gds = "build/parity/results/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec_func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec_shift.sdc"]
vars = { CORE_PERIOD_PS = "800" }

# memories
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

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

# Synthesis keeps u_stream.entry_head under its name and polarity, and the rtl check pairs every
# register of the synthesized netlist. The layout's fanout step copies entry_head, which selects
# m_axis_tdata among the three queue entries, and its next state then reads those copies. On the
# layout the check finds no partner for it, and without this entry leaves the other copies
# unpaired too (27 RTL registers and 1,059 copies on release 1.3's layout). With the copies folded
# into their originals it passes with no entry. The check's help says that copies are handled, and
# this one is not.
[[retimed]]
registers = ["u_stream.entry_head*"]
reason = "the layout's copies of entry_head feed its own next state, and the rtl check pairs neither; sign-off's equiv check of the routed netlist and make equiv prove the copies, and the register's next state rests on the check's random runs"

# hand-off views of the derivative under its own cell name, committed at each release beside the
# full outline's and rebuilt by make handoff LAYOUT=parity
[[rebuilt]]
committed = "views/parity/ldpc_dec_parity.lef"
built = "build/handoff_parity/ldpc_dec_parity.lef"

[[rebuilt]]
committed = "views/parity/ldpc_dec_parity_*.lib"
built = "build/handoff_parity/ldpc_dec_parity_*.lib"

[[rebuilt]]
committed = "views/parity/ldpc_dec_parity_pins.csv"
built = "build/handoff_parity/ldpc_dec_parity_pins.csv"
