# Revision 4 of bise at 1 GHz: revision 3 with its register-domain and drain-domain reset ends, its divider
# gate reset, its SNP_OPCODE reset value and its conflict-table release mended, laid out anew on the base's
# outline and pins.
include = "signoff/bise_rev4_1ghz.limits.toml"
design = "design_rev4_1ghz.json"
# The timing audits took over an hour with three runs on the machine, so every tool's time-out is doubled.
patience = 6

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bise_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bise_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# BUILT FILES
[files]
synth = "build/rev4/syn/bise.v"
def = "build/rev4/pnr/8_eco.def"
gds = "build/rev4/pnr/bise.gds"

# HAND-OFF VIEWS
# Committed by make views-update, built by make handoff.
[[rebuilt]]
committed = "views/rev4/bise.lef"
built = "build/handoff_rev4/bise.lef"

[[rebuilt]]
committed = "views/rev4/bise_SS.lib"
built = "build/handoff_rev4/bise_SS.lib"

[[rebuilt]]
committed = "views/rev4/bise_FF.lib"
built = "build/handoff_rev4/bise_FF.lib"

[[rebuilt]]
committed = "views/rev4/bise_spares.csv"
built = "build/handoff_rev4/bise_spares.csv"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps flops for scan flops and stitches the chains after synthesis, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "block reset pin, asserted asynchronously and released through its three-flop reset synchronizer on the root clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_mem_n"]
modes = ["func"]
reason = "drain-domain reset pin, sampled by two-flop synchronizers on clk_mem and on the root clock and applied as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_reg_n"]
modes = ["func"]
reason = "register-domain reset pin, sampled by two-flop synchronizers on clk_reg and on the root clock and applied as a synchronous reset"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address and every register is a 32-bit word, so its two low bits are ignored as the interface specifies"

# POWER
# The project's goal on the workload: at most bise_long_reach's figure of release 3.1 at this grade
# (specification, "Revision 3 of bise").
[[goal]]
figure = "power_mw"
max = 72.79
