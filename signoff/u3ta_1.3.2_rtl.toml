# ----------------------------------------------------------------------
# u3ta_1.3.2_rtl.toml
# Release 1.3.2's routed netlist against this RTL
# ----------------------------------------------------------------------

# Only the rtl check is run with this configuration. It shows that the RTL,
# which now holds the changes of releases 1.3.1 and 1.3.2, behaves at every
# port as the layout of release 1.3.2 (make release-1.3.2 builds it).

include = "signoff/u3ta.limits.toml"
design  = "design.json"

[vars]
release = "build/releases/1.3.2"

[files]
synth = "$release/build/eco2/keep/u3ta.synth.v"
def   = "$release/build/eco2/flow/6_final.def"
gds   = "$release/build/eco2/flow/6_final.gds"

# ----------------------------------------------------------------------
# Port register of the error mark
# ----------------------------------------------------------------------

# Release 1.3.2 builds tun_out_error at the top from four registers (the
# verdict register, which has this register's name, the mark, tun_out_last
# and tun_out_valid). This RTL loads the same value into one register with
# each beat, so the port rests on the random cycles (make rtl-1.3.2).
[[retimed]]
registers = ["u_tx_queue.tun_out_error"]
reason    = "release 1.3.2 joins four registers in front of the port where this RTL has one"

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

