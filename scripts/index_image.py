# Palette picture

import pya

# Reduce the picture to a palette of 256 colours, which keeps a routed layout small
image = pya.QImage(picture)
indexed = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not indexed.save(picture, "PNG"):
    raise SystemExit(f"index_image: cannot write {picture}")
print(f"index_image: {picture} has {indexed.width()} x {indexed.height()} pixels in a palette")
