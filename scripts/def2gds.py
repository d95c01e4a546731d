# klayout -zz -rd layout_def=LAYOUT.def -rd out=OUT.gds -rd lefs="..." -rd gds="..." -rd map=LAYERS.map -r scripts/def2gds.py
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False

# cells and SRAMs take their drawn views; a cell without one stops the merge
views = []
for path in gds.split():
    view = pya.Layout()
    view.read(path)
    views.append(view)
config.macro_layouts = views
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
if missing:
    raise RuntimeError("no drawn view for " + ", ".join(missing))
# TopMetal2 belongs to the chip: the block draws nothing there, the SRAMs' own views included
numbers = {int(line.split()[-2]) for line in open(map) if line.split()[:1] == ["TopMetal2"]}
if not numbers:
    raise RuntimeError("no TopMetal2 layer in " + map)
top_metal2 = [index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers]
drawn = [index for index in top_metal2 if not top.begin_shapes_rec(index).at_end()]
if drawn:
    raise RuntimeError("shapes on TopMetal2: " + ", ".join(str(layout.get_info(index)) for index in drawn))
layout.write(out)
print("def2gds: %s, top %s, %d cells" % (out, top.name, layout.cells()))
