# PMCW block on ASAP7, release 1.1
include = "signoff/pmcw_asap7.limits.toml"
design = "designs/pmcw_asap7_eco1.json"

[files]
synth = "build/pmcw_asap7_eco1/synth/pmcw_top.v"
def = "build/pmcw_asap7_eco1/eco/pmcw_top.def"
gds = "build/pmcw_asap7_eco1/eco/pmcw_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmcw_asap7_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmcw_asap7_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer from IDLE or BUSY, and the slave serves NONSEQ and SEQ alike"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously, reaches the core only through the two-flop synchronizer u_core_reset_sync and clears the fabric side's two-flop synchronizer u_ahb_regs.core_ready at once"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.q*"]
reason = "the core's synchronized reset enters the fabric side through the two-flop synchronizer u_ahb_regs.core_ready, which the core reset pin also clears at once"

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
workload = "+test=workload +hclk_ns=4 +case_dir=build/eco1/tests/cases"
# Feed points where the chip grid continues the top straps, at both ends of each strap
sources.VDD = [["M9", 9.180, 1.871], ["M9", 9.180, 71.029], ["M9", 19.980, 1.871], ["M9", 19.980, 71.029], ["M9", 30.780, 1.871], ["M9", 30.780, 71.029], ["M9", 41.580, 1.871], ["M9", 41.580, 71.029], ["M9", 52.380, 1.871], ["M9", 52.380, 71.029], ["M9", 63.180, 1.871], ["M9", 63.180, 71.029], ["M9", 73.980, 1.871], ["M9", 73.980, 71.029], ["M9", 84.780, 1.871], ["M9", 84.780, 71.029], ["M9", 95.580, 1.871], ["M9", 95.580, 71.029], ["M9", 106.380, 1.871], ["M9", 106.380, 71.029]]
sources.VSS = [["M9", 3.780, 1.840], ["M9", 3.780, 71.060], ["M9", 14.580, 1.840], ["M9", 14.580, 71.060], ["M9", 25.380, 1.840], ["M9", 25.380, 71.060], ["M9", 36.180, 1.840], ["M9", 36.180, 71.060], ["M9", 46.980, 1.840], ["M9", 46.980, 71.060], ["M9", 57.780, 1.840], ["M9", 57.780, 71.060], ["M9", 68.580, 1.840], ["M9", 68.580, 71.060], ["M9", 79.380, 1.840], ["M9", 79.380, 71.060], ["M9", 90.180, 1.840], ["M9", 90.180, 71.060], ["M9", 100.980, 1.840], ["M9", 100.980, 71.060], ["M9", 111.780, 1.840], ["M9", 111.780, 71.060]]
