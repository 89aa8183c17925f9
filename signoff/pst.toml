include = "signoff/pst.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pst/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pst/base/6_final.odb"
gds = "build/flow/results/asap7/pst/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pst_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pst_shift.sdc"]

# The macros' power views carry the kit's timing without its internal and
# leakage power, so the IR analysis counts the specification's macro power once
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { typical = "build/macro_power/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
lib = { typical = "build/macro_power/fakeram7_256x32.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are inserted after the floorplan"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_grant.write_gray", "u_grant.write_binary[2]", "u_grant.read_gray", "u_grant.read_binary[2]"]
reason = "Gray-coded grant FIFO pointers, each into a pst_sync two-flop synchroniser; synthesis keeps bit 2 of each Gray pointer in the binary pointer's bit 2, which equals it"

[[crossing]]
scheme = "qualified"
from = ["u_grant.storage"]
reason = "grant FIFO words, read only once the synchronised write pointer shows them, through the read pointer's select and the pop"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through pst_reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers, and rst_n is held steady while the chains shift"
