# Metal revision 2 of the 800 MHz grade: the base layout of release 2.2 with its metal-only ECO, timed with
# the grade's constraints and run with the patched RTL and bench.
include = "signoff/bise_metal_rev2.limits.toml"
design = "design_metal_rev2.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bise_func.sdc"]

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
synth = "build/metal_rev2/syn/bise.v"
def = "build/metal_rev2/pnr/9_metal.def"
gds = "build/metal_rev2/pnr/bise.gds"

# HAND-OFF VIEWS
# Committed by make views-update, built by make handoff.
[[rebuilt]]
committed = "views/metal_rev2/bise.lef"
built = "build/handoff_metal_rev2/bise.lef"

[[rebuilt]]
committed = "views/metal_rev2/bise_SS.lib"
built = "build/handoff_metal_rev2/bise_SS.lib"

[[rebuilt]]
committed = "views/metal_rev2/bise_FF.lib"
built = "build/handoff_metal_rev2/bise_FF.lib"

[[rebuilt]]
committed = "views/metal_rev2/bise_spares.csv"
built = "build/handoff_metal_rev2/bise_spares.csv"

# METAL-ONLY ECO
# The start is the base database that make rebuilds from the released sources.
[frozen]
start = "build/pnr/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the ECO routes its changed nets on M2 to M7, the signal layers of the base layout, and reaches the cells' M1 pins through V1 vias, each with its own M1 enclosure, so M1 to M7 and V1 to V6 change at those nets alone (nets_rerouted); V7 and up carry only the power grid, which stays as it is"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The changed nets that the ECO stage lists (reports/metal_rev2_nets.txt).
[[goal]]
figure = "nets_rerouted"
max = 28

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
