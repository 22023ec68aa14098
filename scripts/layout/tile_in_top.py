"""Compares the tile cell inside the top's GDS with the tile's own GDS, shape for shape."""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        print("usage: tile_in_top.py TOP_GDS TILE_GDS CELL")
        print("CHECK FAIL wrong arguments")
        return 1
    top_file, tile_file, name = sys.argv[1:]
    top = db.Layout()
    top.read(top_file)
    tile = db.Layout()
    tile.read(tile_file)
    top_cell = top.cell(name)
    tile_cell = tile.cell(name)
    if top_cell is None or tile_cell is None:
        print(f"CHECK FAIL cell {name} missing from {top_file if top_cell is None else tile_file}")
        return 1

    # placed copies of the tile in the top
    copies = sum(1 for _ in top.top_cell().each_inst() if _.cell_index == top_cell.cell_index())

    # every layer, flattened, with the top's copy against the tile's own
    differences = 0
    for layer in tile.layer_indexes():
        info = tile.get_info(layer)
        other = top.find_layer(info)
        ours = db.Region(tile_cell.begin_shapes_rec(layer))
        theirs = db.Region(top_cell.begin_shapes_rec(other)) if other is not None else db.Region()
        count = (ours ^ theirs).count()
        if count:
            print(f"layer {info}: {count} shapes differ")
            differences += count
    for layer in top.layer_indexes():
        info = top.get_info(layer)
        if tile.find_layer(info) is None and not db.Region(top_cell.begin_shapes_rec(layer)).is_empty():
            print(f"layer {info}: only in the top's copy")
            differences += 1

    if differences:
        print(f"CHECK FAIL {name} in {top_file} differs from {tile_file} in {differences} shapes")
        return 1
    print(f"CHECK PASS {name} in {top_file} equals {tile_file} on every layer, {copies} copies placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
