# deliberate test bug: the TopMetal1 obstruction of a copy of the IHP abstract covers one VDD strap again
import sys

from abstract_fault import pin_shape, rewrite_layer

path = sys.argv[1]
size, (layer, box) = pin_shape(path, "VDD")

# Lay an obstruction rectangle over the first strap and its cut-out
rewrite_layer(path, layer, lambda boxes: boxes + [(box[0] - 1640, box[1] - 1640, box[2] + 1640, box[3] + 1640)])
print(f"fault: covered the VDD strap at x = {box[0] / 1000} um on {layer} in {path}")
