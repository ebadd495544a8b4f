# Layout pictures for the documents

import os
import sys

import pya

source = os.environ.get("IMAGE_SOURCE", "")
target = os.environ.get("IMAGE_TARGET", "")
width = int(os.environ.get("IMAGE_WIDTH", "800"))

# Scale the stage picture down to the documents' width
image = pya.QImage(source)
if image.isNull():
    print(f"doc_images: cannot read {source}")
    sys.exit(1)
small = image.scaledToWidth(width, pya.Qt.SmoothTransformation)
if not small.save(target, "PNG"):
    print(f"doc_images: cannot write {target}")
    sys.exit(1)
print(f"doc_images: {target} {small.width()} x {small.height()} from {source}")
