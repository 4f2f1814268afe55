# deliberate test bug: the M4 obstruction of a copy of the ASAP7 abstract covers the pin rx_data[40] again
import sys

from abstract_fault import pin_shape, rewrite_layer

path = sys.argv[1]
size, (layer, box) = pin_shape(path, "rx_data[40]")

# Lay an obstruction rectangle over the pin and its cut-out
rewrite_layer(path, layer, lambda boxes: boxes + [(box[0], box[1] - 100, box[2] + 100, box[3] + 100)])
print(f"fault: covered rx_data[40] on {layer} in {path}")
