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
workload = "+test=workload +hclk_ns=20 +case_dir=build/fix/tests/cases"
# Feed points where the chip grid continues the top straps, at both ends of each strap
sources.VDD = [["TopMetal1", 47.880, 12.220], ["TopMetal1", 47.880, 1027.690], ["TopMetal1", 98.280, 12.220], ["TopMetal1", 98.280, 1027.690], ["TopMetal1", 148.680, 12.220], ["TopMetal1", 148.680, 1027.690], ["TopMetal1", 199.080, 12.220], ["TopMetal1", 199.080, 1027.690], ["TopMetal1", 249.480, 12.220], ["TopMetal1", 249.480, 1027.690], ["TopMetal1", 299.880, 12.220], ["TopMetal1", 299.880, 1027.690], ["TopMetal1", 350.280, 12.220], ["TopMetal1", 350.280, 1027.690], ["TopMetal1", 400.680, 12.220], ["TopMetal1", 400.680, 1027.690], ["TopMetal1", 451.080, 12.220], ["TopMetal1", 451.080, 1027.690], ["TopMetal1", 501.480, 12.220], ["TopMetal1", 501.480, 1027.690], ["TopMetal1", 551.880, 12.220], ["TopMetal1", 551.880, 1027.690], ["TopMetal1", 602.280, 12.220], ["TopMetal1", 602.280, 1027.690], ["TopMetal1", 652.680, 12.220], ["TopMetal1", 652.680, 1027.690], ["TopMetal1", 703.080, 12.220], ["TopMetal1", 703.080, 1027.690], ["TopMetal1", 753.480, 12.220], ["TopMetal1", 753.480, 1027.690], ["TopMetal1", 803.880, 12.220], ["TopMetal1", 803.880, 1027.690], ["TopMetal1", 854.280, 12.220], ["TopMetal1", 854.280, 1027.690], ["TopMetal1", 904.680, 12.220], ["TopMetal1", 904.680, 1027.690], ["TopMetal1", 955.080, 12.220], ["TopMetal1", 955.080, 1027.690], ["TopMetal1", 1005.480, 12.220], ["TopMetal1", 1005.480, 1027.690], ["TopMetal1", 1055.880, 12.220], ["TopMetal1", 1055.880, 1027.690], ["TopMetal1", 1106.280, 12.220], ["TopMetal1", 1106.280, 1027.690], ["TopMetal1", 1156.680, 12.220], ["TopMetal1", 1156.680, 1027.690], ["TopMetal1", 1207.080, 12.220], ["TopMetal1", 1207.080, 1027.690]]
sources.VSS = [["TopMetal1", 22.680, 11.810], ["TopMetal1", 22.680, 1027.280], ["TopMetal1", 73.080, 11.810], ["TopMetal1", 73.080, 1027.280], ["TopMetal1", 123.480, 11.810], ["TopMetal1", 123.480, 1027.280], ["TopMetal1", 173.880, 11.810], ["TopMetal1", 173.880, 1027.280], ["TopMetal1", 224.280, 11.810], ["TopMetal1", 224.280, 1027.280], ["TopMetal1", 274.680, 11.810], ["TopMetal1", 274.680, 1027.280], ["TopMetal1", 325.080, 11.810], ["TopMetal1", 325.080, 1027.280], ["TopMetal1", 375.480, 11.810], ["TopMetal1", 375.480, 1027.280], ["TopMetal1", 425.880, 11.810], ["TopMetal1", 425.880, 1027.280], ["TopMetal1", 476.280, 11.810], ["TopMetal1", 476.280, 1027.280], ["TopMetal1", 526.680, 11.810], ["TopMetal1", 526.680, 1027.280], ["TopMetal1", 577.080, 11.810], ["TopMetal1", 577.080, 1027.280], ["TopMetal1", 627.480, 11.810], ["TopMetal1", 627.480, 1027.280], ["TopMetal1", 677.880, 11.810], ["TopMetal1", 677.880, 1027.280], ["TopMetal1", 728.280, 11.810], ["TopMetal1", 728.280, 1027.280], ["TopMetal1", 778.680, 11.810], ["TopMetal1", 778.680, 1027.280], ["TopMetal1", 829.080, 11.810], ["TopMetal1", 829.080, 1027.280], ["TopMetal1", 879.480, 11.810], ["TopMetal1", 879.480, 1027.280], ["TopMetal1", 929.880, 11.810], ["TopMetal1", 929.880, 1027.280], ["TopMetal1", 980.280, 11.810], ["TopMetal1", 980.280, 1027.280], ["TopMetal1", 1030.680, 11.810], ["TopMetal1", 1030.680, 1027.280], ["TopMetal1", 1081.080, 11.810], ["TopMetal1", 1081.080, 1027.280], ["TopMetal1", 1131.480, 11.810], ["TopMetal1", 1131.480, 1027.280], ["TopMetal1", 1181.880, 11.810], ["TopMetal1", 1181.880, 1027.280], ["TopMetal1", 1232.280, 11.810], ["TopMetal1", 1232.280, 1027.280]]
