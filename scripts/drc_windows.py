# Which windows of the die the DRC deck ran on, over several sign-off runs,
# each named by its folder of clipped windows (OUT/drc/window*.gds). The die
# is cut into columns and rows of about 10 um. A window file keeps every
# shape that reaches into the window, long straps whole, so its place is
# the centre of its vias, which are small enough to stay close to it.
#
# Run as: $PYTHON_EXE scripts/drc_windows.py DIE_WIDTH DIE_HEIGHT FOLDER...
# With DRC_WANTED naming a file of windows (COLUMN ROW per line, # for
# comments), it also tells which of those were checked and which not.

import glob
import os
import sys

import klayout.db as db

window = 10.0
die_width, die_height = float(sys.argv[1]), float(sys.argv[2])
columns = int(-(-die_width // window))
rows = int(-(-die_height // window))
column_width = die_width / columns
row_height = die_height / rows
via_layers = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]

checked = set()
for folder in sys.argv[3:]:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit("drc_windows: no window*.gds in %s" % folder)
    run = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit("drc_windows: %s has no single top cell" % path)
        vias = db.Region()
        for number, datatype in via_layers:
            index = layout.find_layer(number, datatype)
            if index is not None:
                vias += db.Region(tops[0].begin_shapes_rec(index))
        if vias.is_empty():
            sys.exit("drc_windows: %s holds no via" % path)
        box = vias.bbox().to_dtype(layout.dbu)
        if box.width() > 2 * column_width or box.height() > 2 * row_height:
            sys.exit("drc_windows: the vias of %s spread over %.1f x %.1f um" % (path, box.width(), box.height()))
        column = int(box.center().x // column_width)
        row = int(box.center().y // row_height)
        if not (0 <= column < columns and 0 <= row < rows):
            sys.exit("drc_windows: %s lies outside the die" % path)
        run.add((column, row))
    if len(run) != len(files):
        sys.exit("drc_windows: %d files of %s fall in %d windows" % (len(files), folder, len(run)))
    new = run - checked
    checked |= run
    print("drc_windows: %s: %d windows, %d not in an earlier folder, %d of %d so far"
          % (folder, len(run), len(new), len(checked), columns * rows))

missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - checked)
print("drc_windows: %d of %d windows checked (%.0f%%)" % (len(checked), columns * rows, 100.0 * len(checked) / (columns * rows)))
for column, row in missing:
    print("drc_windows: not checked: column %d, row %d (x %.2f to %.2f um, y %.2f to %.2f um)" % (
        column, row, column * column_width, (column + 1) * column_width,
        row * row_height, (row + 1) * row_height))

if os.environ.get("DRC_WANTED"):
    wanted = set()
    with open(os.environ["DRC_WANTED"]) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                wanted.add((int(words[0]), int(words[1])))
    if not wanted:
        sys.exit("drc_windows: %s names no window" % os.environ["DRC_WANTED"])
    left = sorted(wanted - checked)
    print("drc_windows: %d of %d wanted windows checked" % (len(wanted) - len(left), len(wanted)))
    for column, row in left:
        print("drc_windows: wanted and not checked: column %d, row %d" % (column, row))
