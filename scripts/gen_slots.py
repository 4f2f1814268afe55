#!/usr/bin/env python3
"""Slot script generator."""

import argparse
import pathlib
import re
import sys

# Floorplan shares of the core
SOUTH_STRIP = 0.18
NORTH_STRIP = 0.08
WEST_COLUMN = 0.05
EAST_COLUMN = 0.06
BANDS = 4

# Places inside a column and inside the west column
ACCUMULATOR_X = 0.3
SHADOW_X = 0.7
INPUT_X = 0.3
WEST_COPY_X = 0.75

RECEIVER_BITS = 24


def fail(message):
    sys.exit(f"gen_slots: {message}")


def read_module(rtl, module):
    path = rtl / f"{module}.sv"
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    return re.sub(r"//[^\n]*", "", text)


def evaluate(expression, parameters):
    names = re.findall(r"[A-Za-z_]\w*", expression)
    for name in names:
        if name not in parameters:
            fail(f"cannot evaluate '{expression}': {name} is unknown")
    return int(eval(expression, {"__builtins__": {}}, dict(parameters)))


def parameter(text, name, module):
    match = re.search(rf"parameter\s+(?:int\s+)?{name}\s*=\s*(\d+)", text)
    if not match:
        fail(f"{module} declares no parameter {name}")
    return int(match.group(1))


def loop_count(text, label, parameters, module):
    match = re.search(
        rf"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*([^;]+?)\s*;[^)]*\)\s*begin\s*:\s*{label}\b",
        text)
    if not match:
        fail(f"{module} has no generate loop {label}")
    return evaluate(match.group(2), parameters)


def instance(text, child, module):
    match = re.search(rf"\b{child}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text)
    if not match:
        fail(f"{module} has no instance of {child}")
    return match.group(1)


def width(text, signal, parameters, module):
    for match in re.finditer(r"logic\s*\[([^\]:]+):([^\]]+)\]\s*([\w\s,]+?)\s*[;,)]", text):
        if signal in re.split(r"[\s,]+", match.group(3)):
            return evaluate(match.group(1), parameters) - evaluate(match.group(2), parameters) + 1
    if re.search(rf"logic\s+{signal}\s*[;,)]", text):
        return 1
    fail(f"{module} declares no register {signal}")


def source_port(text, register, module):
    match = re.search(rf"\b{register}\s*<=\s*(\w+)\s*;", text)
    if not match:
        fail(f"{module} loads {register} from no port")
    return match.group(1)


def regions(south_strip, north_strip):
    band_height = (1.0 - south_strip - north_strip) / BANDS
    table = [("south_strip", 0.0, 0.0, 1.0, south_strip),
             ("north_strip", 0.0, 1.0 - north_strip, 1.0, 1.0),
             ("west_column", 0.0, south_strip, WEST_COLUMN, 1.0 - north_strip),
             ("east_column", 1.0 - EAST_COLUMN, south_strip, 1.0, 1.0 - north_strip)]
    for receiver in range(BANDS):
        bottom = south_strip + receiver * band_height
        table.append((f"band_{receiver}", WEST_COLUMN, bottom, 1.0 - EAST_COLUMN, bottom + band_height))
    return table


def slots(rtl, south_strip, north_strip):
    top = read_module(rtl, "pmcw_top")
    band = read_module(rtl, "pmcw_corr_band")
    correlator = read_module(rtl, "pmcw_correlator")
    pipe = read_module(rtl, "pmcw_sample_pipe")

    # Read the hierarchy
    parameters = {"NUM_BINS": parameter(top, "NUM_BINS", "pmcw_top")}
    num_bins = parameters["NUM_BINS"]
    if loop_count(top, "g_band", parameters, "pmcw_top") != BANDS:
        fail(f"pmcw_top does not build {BANDS} bands")
    band_name = instance(top, "pmcw_corr_band", "pmcw_top")
    pipe_name = instance(top, "pmcw_sample_pipe", "pmcw_top")
    if loop_count(band, "g_bin", parameters, "pmcw_corr_band") != num_bins:
        fail("pmcw_corr_band does not build NUM_BINS bins")
    transmitters = loop_count(band, "g_tx", parameters, "pmcw_corr_band")
    correlator_name = instance(band, "pmcw_correlator", "pmcw_corr_band")
    bits = {name: width(correlator, name, parameters, "pmcw_correlator")
            for name in ("acc_i", "acc_q", "shadow_i", "shadow_q")}
    if len(set(bits.values())) != 1:
        fail("the accumulators and shadows differ in width")
    accumulator_bits = bits["acc_i"]

    input_data = "input_samples"
    input_valid = "input_valid"
    data_port = source_port(pipe, input_data, "pmcw_sample_pipe")
    valid_port = source_port(pipe, input_valid, "pmcw_sample_pipe")
    input_bits = width(pipe, input_data, parameters, "pmcw_sample_pipe")
    for copy in ("samples_west", "samples_middle"):
        if width(pipe, copy, parameters, "pmcw_sample_pipe") != BANDS * RECEIVER_BITS:
            fail(f"{copy} does not hold {RECEIVER_BITS} bits for each band")

    # Divide the core
    band_height = (1.0 - south_strip - north_strip) / BANDS
    columns = transmitters * num_bins
    array_west = WEST_COLUMN
    array_east = 1.0 - EAST_COLUMN
    column_width = (array_east - array_west) / columns
    result = []

    # Place the receive registers beside their pins
    result.append((f"{pipe_name}.{input_valid}", WEST_COLUMN * INPUT_X, f"pin {valid_port}"))
    for bit in range(input_bits):
        result.append((f"{pipe_name}.{input_data}[{bit}]", WEST_COLUMN * INPUT_X,
                       f"pin {data_port}[{bit}]"))

    # Band 0 lies on the south strip and band 3 under the north strip
    for receiver in range(BANDS):
        band_bottom = south_strip + receiver * band_height

        # Place the sample copies at the west end and the middle
        for bit in range(RECEIVER_BITS):
            y = band_bottom + (bit + 0.5) / RECEIVER_BITS * band_height
            index = receiver * RECEIVER_BITS + bit
            result.append((f"{pipe_name}.samples_west[{index}]", WEST_COLUMN * WEST_COPY_X, y))
            result.append((f"{pipe_name}.samples_middle[{index}]", (array_west + array_east) / 2, y))

        # Stack the bits of each correlator in its column
        for bin_index in range(num_bins):
            for transmitter in range(transmitters):
                column = bin_index * transmitters + transmitter
                column_west = array_east - (column + 1) * column_width
                prefix = (f"g_band[{receiver}].{band_name}.g_bin[{bin_index}]"
                          f".g_tx[{transmitter}].{correlator_name}")
                for half, part in enumerate(("i", "q")):
                    for bit in range(accumulator_bits):
                        y = band_bottom + (half + (bit + 0.5) / accumulator_bits) * band_height / 2
                        result.append((f"{prefix}.acc_{part}[{bit}]",
                                       column_west + ACCUMULATOR_X * column_width, y))
                        result.append((f"{prefix}.shadow_{part}[{bit}]",
                                       column_west + SHADOW_X * column_width, y))
    return num_bins, result


PLACEMENT = r"""
# Index the flops by their names in the netlist
set block [ord::get_db_block]
set flops [dict create]
foreach inst [$block getInsts] {
  set name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
  dict set flops $name $inst
}

# Read the core and its rows
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [expr {[$core xMax] - $core_left}]
set core_height [expr {[$core yMax] - $core_bottom}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] $row
}]]
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set row_count [llength $rows]
puts "slots: $row_count rows of [expr {$row_height / double([$block getDbUnitsPerMicron])}] um"

# Mark what the rows already hold
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    for {set index 0} {$index < $row_count} {incr index} {
      set row_bottom [lindex $rows $index 0]
      if {[$box yMin] < $row_bottom + $row_height && [$box yMax] > $row_bottom} {
        dict lappend taken $index [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Find the nearest free place in a row
proc free_place {index left width} {
  upvar 1 taken taken rows rows site_width site_width
  set row_box [[lindex $rows $index 1] getBBox]
  set intervals [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
  for {set step 0} {$step < 400} {incr step} {
    foreach x [list [expr {$left + $step * $site_width}] [expr {$left - $step * $site_width}]] {
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      set clear 1
      foreach interval $intervals {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict lappend taken $index [list $x [expr {$x + $width}]]
        return $x
      }
    }
  }
  error "slots: no free place in row $index near $left"
}

# Place and lock each flop at its slot
set placed 0
foreach slot $slot_table {
  lassign $slot name x_share y_spec
  if {![dict exists $flops $name]} {
    error "slots: $name is not in the netlist"
  }
  set inst [dict get $flops $name]
  if {[lindex $y_spec 0] eq "pin"} {
    set pin_box [[$block findBTerm [lindex $y_spec 1]] getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    set y [expr {$core_bottom + $y_spec * $core_height}]
  }
  set index [expr {min($row_count - 1, max(0, int(($y - $core_bottom) / $row_height)))}]
  set width [[$inst getMaster] getWidth]
  set center [expr {$core_left + $x_share * $core_width}]
  set left [expr {$core_left + round(($center - $width / 2.0 - $core_left) / $site_width) * $site_width}]
  set x [free_place $index $left $width]
  set row [lindex $rows $index 1]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex $rows $index 0]
  $inst setPlacementStatus LOCKED
  odb::dbIntProperty_create $inst slot_x $x
  odb::dbIntProperty_create $inst slot_y [lindex $rows $index 0]
  incr placed
}
odb::dbIntProperty_create $block slot_count $placed
puts "slots: $placed flops locked at their slots"
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", type=pathlib.Path)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--south-strip", default=SOUTH_STRIP, type=float,
                        help="share of the core height under the bands")
    parser.add_argument("--north-strip", default=NORTH_STRIP, type=float,
                        help="share of the core height over the bands")
    parser.add_argument("--regions", type=pathlib.Path,
                        help="also write the bounds of the strips, columns and bands to this Tcl file")
    arguments = parser.parse_args()

    num_bins, table = slots(arguments.rtl, arguments.south_strip, arguments.north_strip)
    print(f"gen_slots: NUM_BINS = {num_bins}, {len(table)} sliced flops, "
          f"strips of {arguments.south_strip:.2f} south and {arguments.north_strip:.2f} north")

    title = f"# Slot script, generated by scripts/gen_slots.py from the RTL at NUM_BINS = {num_bins}"
    if (arguments.south_strip, arguments.north_strip) != (SOUTH_STRIP, NORTH_STRIP):
        title += f", strips {arguments.south_strip:.2f} south and {arguments.north_strip:.2f} north"
    lines = [title,
             "",
             "# Sliced flops: netlist name, share of the core width, share of the core height or a pin",
             "set slot_table {"]
    for name, x_share, y_spec in table:
        y_text = f"{{{y_spec}}}" if isinstance(y_spec, str) else f"{y_spec:.6f}"
        lines.append(f"  {{{{{name}}} {x_share:.6f} {y_text}}}")
    lines.append("}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n" + PLACEMENT)
    print(f"gen_slots: wrote {arguments.output}")

    if arguments.regions:
        lines = [f"# Region bounds, generated by scripts/gen_slots.py, strips {arguments.south_strip:.2f} south"
                 f" and {arguments.north_strip:.2f} north",
                 "",
                 "# Regions: name, then left, bottom, right and top as shares of the core",
                 "set slot_regions {"]
        for name, left, bottom, right, top in regions(arguments.south_strip, arguments.north_strip):
            lines.append(f"  {{{name} {left:.6f} {bottom:.6f} {right:.6f} {top:.6f}}}")
        lines.append("}")
        arguments.regions.parent.mkdir(parents=True, exist_ok=True)
        arguments.regions.write_text("\n".join(lines) + "\n")
        print(f"gen_slots: wrote {arguments.regions}")


if __name__ == "__main__":
    main()
