# run by scripts/handoff_readback.sh: klayout -b -r handoff_gds.py -rd gds=FILE -rd cell=NAME
import sys
import pya


def finish(status, text):
    print("%s gds %s: %s" % (status, gds, text))
    sys.exit(0 if status == "PASS" else 1)


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    finish("FAIL", str(error).splitlines()[0])

tops = [top.name for top in layout.top_cells()]
if tops != [cell]:
    finish("FAIL", "top cells %s, expected %s" % (tops, cell))

# Cells without a shape anywhere below them are abstracts with no layout of their own.
top = layout.top_cell()
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() or layout.cell(index).bbox().empty())
box = top.dbbox()
finish("PASS", "%s, %.3f x %.3f um, %d cells, without shapes: %s"
       % (cell, box.width(), box.height(), len(top.called_cells()) + 1, ", ".join(empty) or "none"))
