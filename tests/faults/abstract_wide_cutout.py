# deliberate test bug: the cut-out of chip_data[0] in a copy of the IHP abstract is widened by a wire and its spacings
import sys

from abstract_fault import geometry, pin_shape, rewrite_layer

path = sys.argv[1]
size, (layer, box) = pin_shape(path, "chip_data[0]")

# Open the obstruction east of the pin to 0.21 + 0.2 + 0.21 um, so a Metal2 wire fits beside it
room = 620
hole = (box[2], 0, box[2] + room, box[3] + 210)
rewrite_layer(path, layer, lambda boxes: geometry.subtract_each(boxes, [hole]))
print(f"fault: widened the cut-out of chip_data[0] on {layer} in {path}")
