# PMCW block on ASAP7, eight-bin derivative of release 1.1
include = "signoff/pmcw_asap7_8bin.limits.toml"
design = "designs/pmcw_asap7_8bin.json"

[files]
synth = "build/pmcw_asap7_8bin/synth/pmcw_top.v"
def = "build/pmcw_asap7_8bin/eco/pmcw_top.def"
gds = "build/pmcw_asap7_8bin/eco/pmcw_top.gds"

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
workload = "+test=workload +hclk_ns=4 +case_dir=build/8bin/tests/cases"
# Feed points where the chip grid continues the top straps, at both ends of each strap
sources.VDD = [["M9", 9.180, 2.271], ["M9", 9.180, 79.269], ["M9", 19.980, 2.271], ["M9", 19.980, 79.269], ["M9", 30.780, 2.271], ["M9", 30.780, 79.269], ["M9", 41.580, 2.271], ["M9", 41.580, 79.269], ["M9", 52.380, 2.271], ["M9", 52.380, 79.269], ["M9", 63.180, 2.271], ["M9", 63.180, 79.269], ["M9", 73.980, 2.271], ["M9", 73.980, 79.269], ["M9", 84.780, 2.271], ["M9", 84.780, 79.269], ["M9", 95.580, 2.271], ["M9", 95.580, 79.269], ["M9", 106.380, 2.271], ["M9", 106.380, 79.269], ["M9", 117.180, 2.271], ["M9", 117.180, 79.269], ["M9", 127.980, 2.271], ["M9", 127.980, 79.269]]
sources.VSS = [["M9", 3.780, 2.240], ["M9", 3.780, 79.300], ["M9", 14.580, 2.240], ["M9", 14.580, 79.300], ["M9", 25.380, 2.240], ["M9", 25.380, 79.300], ["M9", 36.180, 2.240], ["M9", 36.180, 79.300], ["M9", 46.980, 2.240], ["M9", 46.980, 79.300], ["M9", 57.780, 2.240], ["M9", 57.780, 79.300], ["M9", 68.580, 2.240], ["M9", 68.580, 79.300], ["M9", 79.380, 2.240], ["M9", 79.380, 79.300], ["M9", 90.180, 2.240], ["M9", 90.180, 79.300], ["M9", 100.980, 2.240], ["M9", 100.980, 79.300], ["M9", 111.780, 2.240], ["M9", 111.780, 79.300], ["M9", 122.580, 2.240], ["M9", 122.580, 79.300]]

# Ports and pin order of the release 1.1 ASAP7 block on the derivative's own outline
[frozen]
start = "build/pmcw_asap7_eco1/eco/pmcw_top.def"
keep = ["ports", "pin_order"]
reason = "the SoC's routing to the block stays as it is for release 1.1, so every pin stands on the same edge in the same order, spread along the longer edges of the derivative's outline"
