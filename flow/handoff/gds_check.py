#!/usr/bin/env python3
"""Checks that the block's GDS holds the routed partition's layout in each of
its places: python3 flow/handoff/gds_check.py BLOCK.gds PARTITION.gds"""

import sys

import klayout.db as db

BLOCK = "ctt_top"
PARTITION = "ctt_chan"
PLACES = 4


def shape_counts(layout, cell):
    # Shapes per layer of the cell and everything below it
    counts = {}
    for layer in layout.layer_indexes():
        count = 0
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            info = layout.get_info(layer)
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    block_path, partition_path = sys.argv[1:3]
    failures = []

    block = db.Layout()
    block.read(block_path)
    partition = db.Layout()
    partition.read(partition_path)

    if not block.has_cell(BLOCK):
        sys.exit(f"FAIL {block_path} has no cell {BLOCK}")
    if not partition.has_cell(PARTITION):
        sys.exit(f"FAIL {partition_path} has no cell {PARTITION}")
    top = block.cell(BLOCK)
    merged = block.cell(PARTITION) if block.has_cell(PARTITION) else None
    own = partition.cell(PARTITION)

    # The partition stands in the block exactly four times
    if merged is None:
        failures.append(f"{block_path} has no cell {PARTITION}")
    else:
        places = [instance for instance in top.each_inst() if instance.cell_index == merged.cell_index()]
        if len(places) != PLACES:
            failures.append(f"{PARTITION} is placed {len(places)} times in {BLOCK}, not {PLACES}")
        for instance in places:
            print(f"{PARTITION} at {instance.trans}")

    # and with the same layout as its own GDS, not an empty abstract
    own_counts = shape_counts(partition, own)
    if not own_counts:
        failures.append(f"{partition_path}: {PARTITION} has no shapes")
    if merged is not None:
        merged_counts = shape_counts(block, merged)
        if merged.bbox() != own.bbox():
            failures.append(f"{PARTITION} in the block spans {merged.bbox()}, in its own GDS {own.bbox()}")
        for layer in sorted(set(own_counts) | set(merged_counts)):
            if own_counts.get(layer, 0) != merged_counts.get(layer, 0):
                failures.append(f"layer {layer[0]}/{layer[1]} of {PARTITION}: {merged_counts.get(layer, 0)} shapes "
                                f"in the block, {own_counts.get(layer, 0)} in its own GDS")
        print(f"{PARTITION}: {sum(merged_counts.values())} shapes on {len(merged_counts)} layers in the block, "
              f"{sum(own_counts.values())} in its own GDS")

    # Empty cells other than the memories mean a layout that was not merged
    for layout, path in ((block, block_path), (partition, partition_path)):
        empty = sorted(cell.name for cell in layout.each_cell()
                       if cell.bbox().empty() and not cell.name.startswith("fake"))
        if empty:
            failures.append(f"{path}: empty cells {' '.join(empty[:10])}")
        memories = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fake"))
        print(f"{path}: memories without layout (the kit has none): {' '.join(memories)}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"pass: {BLOCK} holds {PARTITION} in {PLACES} places with its own layout")


if __name__ == "__main__":
    main()
