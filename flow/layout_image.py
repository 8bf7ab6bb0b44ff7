# Layout picture
import pya

# Read the instance boxes that placement wrote, one "kind x0 y0 x1 y1" line each, in nm
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
kinds = [("macro", 0x404040), ("flop", 0x2060d0), ("logic", 0x80c080), ("tap", 0xc0c0c0), ("spare", 0xe00000),
         ("group", 0xe00000), ("die", 0x000000)]
outlined = ("group", "die")
layers = dict((kind, picture.layer(number, 0)) for number, (kind, colour) in enumerate(kinds))
counts = dict((kind, 0) for kind, colour in kinds)

# Widen each spare group's outline by 3 um, since a group spans only a few pixels
margin = 3000
with open(boxes) as handle:
    for line in handle:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "group":
            box = box.enlarged(margin, margin)
        canvas.shapes(layers[kind]).insert(box)
        counts[kind] += 1
print("Read " + ", ".join("%d %s" % (counts[kind], kind) for kind, colour in kinds[:-1]))

# Save at the block's 4:1 aspect
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.add_missing_layers()
colours = dict((number, colour) for number, (kind, colour) in enumerate(kinds))
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    outline = kinds[properties.source_layer][0] in outlined
    properties.dither_pattern = 1 if outline else 0
    properties.width = 3 if kinds[properties.source_layer][0] == "group" else 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(image, 800, 200)
print("Wrote %s" % image)
