# PMCW block on IHP SG13G2
include = "signoff/pmcw_ihp.limits.toml"
design = "designs/pmcw_ihp.json"

[files]
synth = "build/pmcw_ihp/synth/pmcw_top.v"
def = "build/pmcw_ihp/final/pmcw_top.def"
gds = "build/pmcw_ihp/final/pmcw_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmcw_ihp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmcw_ihp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and reaches the core only through the two-flop synchronizer u_core_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in shift the flops of the reset synchronizer take their scan inputs, so core_rst_n reaches no flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request*"]
reason = "the commit request enters the core through the two-flop synchronizer u_cfg_cdc.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.acknowledge*"]
reason = "the acknowledge returns to the fabric domain through the two-flop synchronizer u_cfg_cdc.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snapshot_*"]
reason = "the snapshot stays stable from before the request rises until the acknowledge falls, and the pending set loads it only while the synchronized request is high"

[power]
workload = "test=workload"
