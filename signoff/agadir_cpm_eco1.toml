# ----------------------------------------------------------------------------
# agadir_cpm_eco1.toml
# Sign-off configuration of ECO 1 on agadir_cpm
# ----------------------------------------------------------------------------

# The released limits, the patched RTL (make eco1_rtl) and the ECO's views
include = "signoff/agadir_cpm.limits.toml"
design  = "build/agadir_cpm_eco1/design.json"
# Every tool's time-out is twice that of release 1.4 (4), for slower
# machines (run record 20).
patience = 8

# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
[files]
synth = "build/agadir_cpm_eco1/1_synth.v"
odb   = "build/agadir_cpm_eco1/final.odb"
gds   = "build/agadir_cpm_eco1/final.gds"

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
model = ["build/agadir_cpm_eco1/rtl/macros/fakeram_256x64.v"]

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
          "records_crossing.refresh_request_q*", "records_crossing.refresh_acknowledge_q*"]
reason = "four-phase handshake levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["snapshot_crossing.snapshot_q", "records_crossing.holding_*",
          "records_crossing.rec_slot", "records_crossing.rec_word"]
reason = "holding registers stable from their load until the request falls; the receiver captures on the synchronized handshake level"

# ----------------------------------------------------------------------------
# Frozen against the released routed block
# ----------------------------------------------------------------------------
# The start is the released final database that make rebuilds. The names
# are those that eco1.tcl removes (reports/eco1_removed.txt of the ECO's
# folder): 44 registers and the 115 cells that only they read.
[frozen]
start  = "build/agadir_cpm/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 1 removes the registers that nothing reads and the logic that only they read"
except = [
  "clkbuf_leaf_105_engine\\/peak\\/gated_clk",
  "clkbuf_leaf_97_engine\\/peak\\/gated_clk",
  "engine/peak/_08132_",
  "engine/peak/_08154_",
  "engine/peak/_08155_",
  "engine/peak/_08157_",
  "engine/peak/_08159_",
  "engine/peak/_08160_",
  "engine/peak/_08161_",
  "engine/peak/_08162_",
  "engine/peak/_08163_",
  "engine/peak/_08164_",
  "engine/peak/_08166_",
  "engine/peak/_08167_",
  "engine/peak/_08168_",
  "engine/peak/_08169_",
  "engine/peak/_08170_",
  "engine/peak/_08171_",
  "engine/peak/_08172_",
  "engine/peak/_08173_",
  "engine/peak/_08174_",
  "engine/peak/_08175_",
  "engine/peak/_08176_",
  "engine/peak/_08177_",
  "engine/peak/_08178_",
  "engine/peak/_08179_",
  "engine/peak/_08180_",
  "engine/peak/_08181_",
  "engine/peak/_08182_",
  "engine/peak/_13480_",
  "engine/peak/_13481_",
  "engine/peak/_13484_",
  "engine/peak/_13485_",
  "engine/peak/_13486_",
  "engine/peak/_13487_",
  "engine/peak/_13489_",
  "engine/peak/_13490_",
  "engine/peak/_13491_",
  "engine/peak/_13492_",
  "engine/peak/_13493_",
  "engine/peak/_13494_",
  "engine/peak/_13495_",
  "engine/peak/_13496_",
  "engine/peak/_13497_",
  "engine/peak/_13498_",
  "engine/peak/_13499_",
  "engine/peak/_13500_",
  "engine/peak/_13501_",
  "engine/peak/_13502_",
  "engine/peak/_13504_",
  "engine/peak/_13505_",
  "engine/peak/_13506_",
  "engine/peak/_13507_",
  "engine/peak/_13508_",
  "engine/peak/_13509_",
  "engine/peak/_13511_",
  "engine/peak/_13512_",
  "engine/peak/_13513_",
  "engine/peak/_13514_",
  "engine/peak/_13515_",
  "engine/peak/_13516_",
  "engine/peak/_13517_",
  "engine/peak/_13518_",
  "engine/peak/_13519_",
  "engine/peak/_13520_",
  "engine/peak/_13521_",
  "engine/peak/_13522_",
  "engine/peak/_13523_",
  "engine/peak/_13524_",
  "engine/peak/_13525_",
  "engine/peak/_13526_",
  "engine/peak/_13527_",
  "engine/peak/_13528_",
  "engine/peak/_13529_",
  "engine/peak/_13530_",
  "engine/peak/_13531_",
  "engine/peak/_13532_",
  "engine/peak/_13533_",
  "engine/peak/_13534_",
  "engine/peak/_13535_",
  "engine/peak/_13536_",
  "engine/peak/_13537_",
  "engine/peak/_13538_",
  "engine/peak/_13539_",
  "engine/peak/_13540_",
  "engine/peak/_13541_",
  "engine/peak/_13542_",
  "engine/peak/_13543_",
  "engine/peak/_13544_",
  "engine/peak/_13545_",
  "engine/peak/_13546_",
  "engine/peak/_13547_",
  "engine/peak/_13548_",
  "engine/peak/_13549_",
  "engine/peak/_13550_",
  "engine/peak/_13551_",
  "engine/peak/_13552_",
  "engine/peak/_13553_",
  "engine/peak/_13554_",
  "engine/peak/_13555_",
  "engine/peak/_13556_",
  "engine/peak/_15671_",
  "engine/peak/_15672_",
  "engine/peak/_15673_",
  "engine/peak/_15674_",
  "engine/peak/pick_delay\\[0\\]$_DFFE_PP_",
  "engine/peak/pick_delay\\[1\\]$_DFFE_PP_",
  "engine/peak/pick_delay\\[2\\]$_DFFE_PP_",
  "engine/peak/pick_delay\\[3\\]$_DFFE_PP_",
  "engine/peak/pick_delay\\[4\\]$_DFFE_PP_",
  "engine/peak/pick_delay\\[5\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[0\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[10\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[11\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[12\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[13\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[14\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[15\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[16\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[17\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[18\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[19\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[1\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[20\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[21\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[22\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[23\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[24\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[25\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[26\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[27\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[28\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[29\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[2\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[30\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[31\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[3\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[4\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[5\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[6\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[7\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[8\\]$_DFFE_PP_",
  "engine/peak/pick_metric\\[9\\]$_DFFE_PP_",
  "engine/peak/place13050",
  "engine/refit/_07568_",
  "engine/refit/_13769_",
  "engine/refit/_13770_",
  "engine/refit/fma/_11070_",
  "engine/refit/fma/_11071_",
  "engine/refit/fma/_11072_",
  "engine/refit/fma/_11073_",
  "engine/refit/fma/_11074_",
  "engine/refit/fma/_13972_",
  "engine/refit/fma/valid_pipe\\[0\\]$_SDFF_PP0_",
  "engine/refit/fma/valid_pipe\\[1\\]$_SDFF_PP0_",
  "engine/refit/fma/valid_pipe\\[2\\]$_SDFF_PP0_",
  "engine/refit/fma/valid_pipe\\[3\\]$_SDFF_PP0_",
  "engine/refit/fma/valid_pipe\\[4\\]$_SDFF_PP0_",
  "engine/refit/fma_valid$_SDFF_PP0_"
]

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# Derived from the netlist difference on the base of release 1.5 (run 40's
# final database) before the ECO's run on it (run record 20). Rerouted
# nets: the 159 deleted, the 42 restitched and the 63 pruned, and up to
# the 16 held nets that the ECO's route may release (ECO_RELEASE_MAX of
# eco1.tcl), each rerouted with the restitched nets when a router marker
# names it.
[[goal]]
figure = "cells_removed"
min = 159
max = 159

[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
min = 264
max = 280
