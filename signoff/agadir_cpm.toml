# ----------------------------------------------------------------------------
# agadir_cpm.toml
# Sign-off configuration of the flat agadir_cpm level
# ----------------------------------------------------------------------------

include = "signoff/agadir_cpm.limits.toml"
design  = "design.json"
# Every tool's time-out is twice that of release 1.4 (4), for slower
# machines (run record 20).
patience = 8

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/agadir_cpm/1_synth.v"
odb   = "build/agadir_cpm/final.odb"
gds   = "build/agadir_cpm/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/agadir_cpm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/agadir_cpm_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model ORs writes into the stored word; the project's model
# overwrites and reads first, as the macro does.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after synthesis and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the project
# ----------------------------------------------------------------------------
# Scan ports only reach scan inputs in functional mode; in shift mode every
# port runs against the 100 MHz clocks.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["snapshot_crossing.request_q*", "snapshot_crossing.acknowledge_q*",
          "records_crossing.message_request_q*", "records_crossing.message_acknowledge_q*",
          "records_crossing.refresh_request_q*", "records_crossing.refresh_acknowledge_q*",
          "records_crossing.control_reset_q*"]
reason = "four-phase handshake levels and the registered control reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["snapshot_crossing.snapshot_q", "records_crossing.holding_*",
          "records_crossing.rec_slot", "records_crossing.rec_word"]
reason = "each holding register loads only where its receiver cannot capture (the records sender when idle and out of reset, the snapshot as its acknowledge rises), so it is stable while the receiver's synchronized qualifier is high, whatever reset acts; the receiver captures on that level"
