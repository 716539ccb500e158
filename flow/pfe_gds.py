# ============================================================================
# pfe_gds.py : GDS of pfe from its DEF and the cell layouts
# ============================================================================

import re
import sys

import pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Given with -rd: def_file, gds_file, tech_file (the platform's .lyt, for
# its layer map), lef_files and cell_gds_files (lists split at spaces), and
# allow_empty, a pattern of masters that have no layout of their own.
settings = {name: globals().get(name) for name in
            ("def_file", "gds_file", "tech_file", "lef_files", "cell_gds_files", "allow_empty")}
missing = [name for name, value in settings.items() if not value]
if missing:
    sys.exit(f"gds: {', '.join(missing)} not given")

technology = pya.Technology()
technology.load(settings["tech_file"])
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEF files relative to the DEF's folder. The list is
# given in full here, or the vias would be lost with only a warning.
config.lef_files = settings["lef_files"].split()
config.read_lef_with_def = False

# Every master is taken as FOREIGN, so its layout comes from the cell GDS
# as an instance. A master that the GDS lacks becomes an empty cell.
config.macro_layout_files = settings["cell_gds_files"].split()
config.macro_resolution_mode = 2

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.top_cell()

allowed = re.compile(settings["allow_empty"])
empty = sorted({cell.name for cell in layout.each_cell()
                if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0})
unexpected = [name for name in empty if not allowed.fullmatch(name)]
if unexpected:
    sys.exit(f"gds: no layout for {len(unexpected)} masters, such as {unexpected[0]}")

layout.write(settings["gds_file"])
print(f"gds: {top.name}, {layout.cells()} cells, {len(empty)} without layout ({', '.join(empty)})")
