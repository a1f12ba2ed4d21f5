# ----------------------------------------------------------------------
# u3ta.toml
# Snowberry-U3TA sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/u3ta.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/u3ta.synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's fakeregfile model has the single-port RAM's pins, and its
# fakeram model ORs writes, so both take the project's models.

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Drive, loads and the budgets that the limits leave open: scan pins in
# func, and every port in shift

[[timing.port]]
name    = "tun_*"
load_ff = 8

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin, and their AND for the bridge, clears a u3ta_reset_sync of each domain that uses it"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers are off the chains and unchanged in shift, with both pins held high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_bridge.config_request$*", "u_csr_bridge.config_acknowledge$*",
          "u_csr_bridge.copy_request$*", "u_csr_bridge.copy_acknowledge$*"]
reason = "request and acknowledge toggles of the register bridge, each into a u3ta_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_bridge.config_transfer*", "u_csr_bridge.transfer_value*"]
reason = "bridge words held from the cycle before their request toggle until the acknowledge, loaded only on a synchronized toggle"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

# The length field of the tunnel header gives the beats and the last
# beat's bytes of every tunneled packet, so tun_in_bytes adds nothing.
[[allow]]
what   = "unread_input"
names  = ["tun_in_bytes"]
reason = "the tunnel header's length field gives the valid bytes of the last beat"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------

# Release 1.4 is built from synthesis on release 1.3's floorplan, and the
# router top keeps its wiring, so the ports, the pins, their order and the
# outline must stay as in release 1.3's final layout (make release-1.3).
[frozen]
start = "build/releases/1.3.2/build/flow/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# Core of 4,344 sites by 543 rows and die with a 2.16 um margin, fixed at RTL
# freeze from the synthesized area at 53% utilization and 1.6:1

[[goal]]
figure = "core_width_um"
min    = 234.575
max    = 234.577

[[goal]]
figure = "core_height_um"
min    = 146.609
max    = 146.611

[[goal]]
figure = "die_width_um"
min    = 238.895
max    = 238.897

[[goal]]
figure = "die_height_um"
min    = 150.929
max    = 150.931
