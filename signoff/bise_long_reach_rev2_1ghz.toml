# Revision 2 of the derivative at 1 GHz: CT_DEPTH 48 and a 64-entry hold queue on its own outline, with the
# same mends as revision 4 of bise, laid out anew.
include = "signoff/bise_long_reach_rev2_1ghz.limits.toml"
design = "design_long_reach_rev2_1ghz.json"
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
synth = "build/long_reach_rev2/syn/bise_long_reach.v"
def = "build/long_reach_rev2/pnr/8_eco.def"
gds = "build/long_reach_rev2/pnr/bise_long_reach.gds"

# HAND-OFF VIEWS
# Committed by make views-update, built by make handoff.
[[rebuilt]]
committed = "views/long_reach_rev2/bise_long_reach.lef"
built = "build/handoff_long_reach_rev2/bise_long_reach.lef"

[[rebuilt]]
committed = "views/long_reach_rev2/bise_long_reach_SS.lib"
built = "build/handoff_long_reach_rev2/bise_long_reach_SS.lib"

[[rebuilt]]
committed = "views/long_reach_rev2/bise_long_reach_FF.lib"
built = "build/handoff_long_reach_rev2/bise_long_reach_FF.lib"

[[rebuilt]]
committed = "views/long_reach_rev2/bise_long_reach_spares.csv"
built = "build/handoff_long_reach_rev2/bise_long_reach_spares.csv"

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
