# Stream a level's GDS from its DEF, with the kit's cell layouts and the GDS
# of the blocks that it places (the engine's partition).
#
# Run by klayout -zz -r with -rd design_name, in_def, tech_file, cell_files
# (the kit's cell layouts), block_files (the blocks' GDS; may be empty),
# out_file and allow_empty (a regular expression of cells that may stay
# empty: the memories, which have no layout).
#
# A block's GDS carries its own copies of the kit's cells. Reading it into
# the same layout as the kit's cells would add its shapes to the cells of
# the same name, so each standard cell that the block uses would be drawn
# twice. Here a block's standard cells are taken as the kit's, its other
# cells that collide with a name of the level (the router's via cells) are
# renamed apart, and the block cell itself is filled from its GDS. The run
# fails when a block cell, once merged, does not hold the same shapes on
# every layer as in its own GDS, when a cell stays empty that may not, or
# when a cell is left without a parent.

import os
import re
import sys
import tempfile

import pya


def cell_content(layout, cell, names):
    """Shapes per layer of the cell itself, and its instances by the name
    (through names) of the cell they place"""
    content = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        size = cell.shapes(index).size()
        if size:
            key = ("layer", info.layer, info.datatype)
            content[key] = content.get(key, 0) + size
    for inst in cell.each_inst():
        key = ("cell", names(layout.cell(inst.cell_index).name), inst.trans.to_s())
        content[key] = content.get(key, 0) + inst.size()
    return content


def stream():
    errors = 0
    tech = pya.Technology()
    tech.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, tech.load_layout_options)
    top = layout.cell(design_name)

    # The DEF reader draws the LEF's abstracts; empty every cell but the top
    # and the DEF's vias and fill, and mark it as a cell still to be drawn
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
        cell.ghost_cell = True

    kit_cells = set()
    for name in cell_files.split():
        print(f"cells: {name}")
        kit = pya.Layout()
        kit.read(name)
        kit_cells.update(cell.name for cell in kit.each_cell())
        layout.read(name)
    for cell in layout.each_cell():
        if not cell.is_empty():
            cell.ghost_cell = False

    # A block's GDS: its standard cells are skipped in favour of the kit's
    # (which are drawn and no longer ghosts), its top cell and its empty
    # memories are merged into the ghosts of the same name, and its other
    # cells are renamed apart where the level has a cell of that name
    skip = pya.LoadLayoutOptions()
    skip.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    blocks = []
    for name in block_files.split():
        block = pya.Layout()
        block.read(name)
        block_top = block.top_cell()
        renames = {}
        for cell in block.each_cell():
            if cell.cell_index() == block_top.cell_index() or cell.name in kit_cells:
                continue
            if cell.is_empty() and allow_empty and re.match(allow_empty, cell.name):
                continue
            if layout.has_cell(cell.name):
                new_name = f"{block_top.name}_{cell.name}"
                while layout.has_cell(new_name) or block.has_cell(new_name):
                    new_name += "_"
                renames[cell.name] = new_name
        for old_name, new_name in renames.items():
            block.rename_cell(block.cell(old_name).cell_index(), new_name)
        print(f"block: {name}, top cell {block_top.name}, {len(renames)} cells renamed apart")
        if not layout.has_cell(block_top.name) or not layout.cell(block_top.name).is_ghost_cell():
            print(f"[ERROR] block cell {block_top.name} is not placed empty in {design_name}")
            errors += 1
            continue
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "block.gds")
            block.write(path)
            layout.read(path, skip)
        original = pya.Layout()
        original.read(name)
        blocks.append((original, original.top_cell(), renames))

    # the top cell's tree alone, as the hand-off GDS
    out = pya.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(design_name)
    out_top.copy_tree(layout.cell(design_name))

    regex = re.compile(allow_empty) if allow_empty else None
    for cell in out.each_cell():
        if cell.is_empty():
            if regex is not None and regex.match(cell.name):
                print(f"[WARNING] cell {cell.name} stays empty (allowed)")
            else:
                print(f"[ERROR] cell {cell.name} has no layout")
                errors += 1
        elif cell.name != design_name and cell.parent_cells() == 0:
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1

    # each block cell and every cell below it holds the shapes and the
    # instances of its own GDS
    for block, block_top, renames in blocks:
        if not out.has_cell(block_top.name):
            print(f"[ERROR] block cell {block_top.name} is not in {design_name}")
            errors += 1
            continue
        back = {new: old for old, new in renames.items()}
        cells = [block_top.cell_index()] + list(block_top.called_cells())
        differ = 0
        for index in cells:
            cell = block.cell(index)
            out_name = renames.get(cell.name, cell.name)
            if not out.has_cell(out_name):
                print(f"[ERROR] cell {cell.name} of {block_top.name} is not in {design_name}")
                differ += 1
                continue
            want = cell_content(block, cell, lambda name: name)
            got = cell_content(out, out.cell(out_name), lambda name: back.get(name, name))
            if want != got:
                keys = [key for key in sorted(set(want) | set(got), key=str) if want.get(key) != got.get(key)]
                print(f"[ERROR] cell {cell.name} of {block_top.name} differs from its GDS: "
                      + ", ".join(f"{key} {got.get(key, 0)} against {want.get(key, 0)}" for key in keys[:4]))
                differ += 1
        errors += differ
        print(f"block cell {block_top.name}: {len(cells)} cells compared with its GDS, {differ} differ")

    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    out.write(out_file, options)
    print(f"wrote {out_file}, {errors} errors")
    return errors


sys.exit(1 if stream() else 0)
