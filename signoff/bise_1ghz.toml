# The 1 GHz speed grade of the same part: the same RTL, bench and layout, timed and run at the faster clocks.
include = "signoff/bise_1ghz.limits.toml"
design = "design_1ghz.json"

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
synth = "build/syn/bise.v"
def = "build/pnr/8_eco.def"
gds = "build/pnr/bise.gds"

# HAND-OFF VIEWS
# Committed by make views-update, built by make handoff.
[[rebuilt]]
committed = "views/bise.lef"
built = "build/handoff/bise.lef"

[[rebuilt]]
committed = "views/bise_SS.lib"
built = "build/handoff/bise_SS.lib"

[[rebuilt]]
committed = "views/bise_FF.lib"
built = "build/handoff/bise_FF.lib"

[[rebuilt]]
committed = "views/bise_spares.csv"
built = "build/handoff/bise_spares.csv"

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
reason = "block reset pin, asserted asynchronously and released through its two-flop reset synchronizer on the root clock"

[[crossing]]
scheme = "synchroniser"
from = ["rst_mem_n"]
modes = ["func"]
reason = "drain-domain reset pin, sampled by a two-flop synchronizer on clk_mem and applied as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_reg_n"]
modes = ["func"]
reason = "register-domain reset pin, sampled by a two-flop synchronizer on clk_reg and applied as a synchronous reset"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address and every register is a 32-bit word, so its two low bits are ignored as the interface specifies"
