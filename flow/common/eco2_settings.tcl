# Spare cells of the metal-only ECO

# Spare instances, found by name
set eco2_spare_pattern spare_*

# Spare functions by cell name
set eco2_spare_functions {
  inverter {^INVx}
  buffer   {^BUFx}
  delay    {^HB[0-9]}
  nand     {^NAND2x}
  nor      {^NOR2x}
  aoi22    {^AOI22x}
  oai22    {^OAI22x}
  xor      {^XOR2x}
  flop     {^SDFHx}
}
set eco2_tie_low {^TIELOx}
set eco2_tie_high {^TIEHIx}

# Spare forms of each patch gate, in order of preference, as the spare's input pins and what each takes
# A number is the gate's input of that index, LO and HI a tie. An AOI22 or OAI22 serves a NAND or NOR with one pair tied
# off, and a two-input gate serves an inverter with both inputs joined, so that scarce functions can stand in.
set eco2_gate_forms {
  NOT  {{inverter {A 0}} {nand {A 0 B 0}} {nor {A 0 B 0}} {xor {A 0 B HI}}}
  NAND {{nand {A 0 B 1}} {aoi22 {A1 0 A2 1 B1 LO B2 LO}} {oai22 {A1 0 A2 LO B1 1 B2 LO}}}
  NOR  {{nor {A 0 B 1}} {oai22 {A1 0 A2 1 B1 HI B2 HI}} {aoi22 {A1 0 A2 HI B1 1 B2 HI}}}
  AOI3 {{aoi22 {A1 0 A2 1 B1 2 B2 HI}}}
  OAI3 {{oai22 {A1 0 A2 1 B1 2 B2 LO}}}
  AOI4 {{aoi22 {A1 0 A2 1 B1 2 B2 3}}}
  OAI4 {{oai22 {A1 0 A2 1 B1 2 B2 3}}}
  XOR  {{xor {A 0 B 1}}}
}
set eco2_gate_output Y

# Flop pins
set eco2_flop_data D
set eco2_flop_clock CLK
set eco2_flop_output QN

# Inverters of the base whose outputs the patch may read
set eco2_base_inverters {^INVx}

# Cells that hold repair puts on a scan chain between two flops, and the ports at the chains' ends
set eco2_chain_buffers {^(BUFx|HB[0-9])}
set eco2_scan_outputs {^scan_out\[}

# Cells that a clock net passes on its way from the root
set eco2_clock_buffers {^(BUFx|INVx|CKINV|HB[0-9])}

# Farthest a spare may stand from the pins that it joins, in microns
# The groups stand on a grid that gives every placed cell a group within about 15 um, so 40 um reaches the groups of
# two or three grid steps around the logic that a cell joins. A wire of 40 um on M2 to M4 adds about 10 ps at the slow
# corner, small against the 4 ns of hclk and the half-period budgets of its ports, while a spare beyond it means that
# the groups near the logic are used up.
set eco2_max_distance 40.0
