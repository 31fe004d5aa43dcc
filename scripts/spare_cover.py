#!/usr/bin/env python3
"""Choose spare cluster centres that cover every logic cell

The input JSON gives the core, the keep-outs, the logic cells' centres, the cells of the block that needs
spares beside it, and the distances, all in database units. Centres lie on a grid and clear of the keep-outs.
The first centres go within reach of the block, as many as it needs, and every further centre covers the
most logic cells that none covers yet, until every cell is covered or no centre covers one more.
"""

import argparse
import json
import sys

import numpy


def say(text):
    print(f"spare_cover: {text}", flush=True)


def candidates(setup):
    """Grid points whose cluster box lies in the core, clear of the keep-outs"""
    x0, y0, x1, y1 = setup["core"]
    edge = setup["edge"]
    half_x = setup["cluster_half_width"]
    half_y = setup["cluster_half_height"]
    step = setup["grid"]
    xs = numpy.arange(x0 + edge + half_x, x1 - edge - half_x + 1, step)
    ys = numpy.arange(y0 + edge + half_y, y1 - edge - half_y + 1, step)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    points = numpy.stack([grid_x.ravel(), grid_y.ravel()], axis=1)
    clear = numpy.ones(len(points), dtype=bool)
    for kx0, ky0, kx1, ky1 in setup["keepouts"]:
        clear &= ~((points[:, 0] - half_x < kx1) & (points[:, 0] + half_x > kx0)
                   & (points[:, 1] - half_y < ky1) & (points[:, 1] + half_y > ky0))
    return points[clear]


def bins(cells, size):
    """Logic cells counted in square bins, each bin at its centre"""
    cells = numpy.asarray(cells, dtype=numpy.int64)
    keys, counts = numpy.unique(cells // size, axis=0, return_counts=True)
    return keys * size + size // 2, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="JSON written by flow/spares.tcl")
    parser.add_argument("output", help="file of chosen centres, one 'x y' line each")
    args = parser.parse_args()

    with open(args.input) as handle:
        setup = json.load(handle)
    points = candidates(setup)
    if not len(points):
        raise SystemExit("spare_cover: no grid point is clear of the keep-outs")
    centres, weights = bins(setup["logic"], setup["bin"])
    block = numpy.asarray(setup["block"], dtype=numpy.int64)
    say(f"{len(points)} grid points clear, {len(setup['logic'])} logic cells in {len(centres)} bins, "
        f"{len(block)} block cells")

    # A centre covers a bin whose farthest corner lies within the cover radius of it
    radius = setup["cover_radius"] - setup["bin"]
    covers = numpy.zeros((len(points), len(centres)), dtype=numpy.float32)
    for start in range(0, len(points), 256):
        chunk = points[start:start + 256]
        covers[start:start + 256] = (numpy.abs(chunk[:, None, 0] - centres[None, :, 0])
                                     + numpy.abs(chunk[:, None, 1] - centres[None, :, 1])) <= radius
    near_radius = setup["near_radius"]
    near = numpy.zeros(len(points), dtype=bool)
    for start in range(0, len(block), 256):
        chunk = block[start:start + 256]
        distance = (numpy.abs(points[:, None, 0] - chunk[None, :, 0])
                    + numpy.abs(points[:, None, 1] - chunk[None, :, 1]))
        near |= (distance <= near_radius).any(axis=1)
    say(f"{int(near.sum())} grid points within reach of the block")

    # Take the block's clusters first, then cover the rest
    # Ties go to the point farthest from the centres chosen before, and no two centres stand closer than a
    # cluster's own spacing.
    open_weight = weights.astype(numpy.float32)
    chosen = []
    nearest = numpy.full(len(points), numpy.inf)
    for phase, count in (("block", setup["near_clusters"]), ("cover", len(points))):
        allowed = near if phase == "block" else numpy.ones(len(points), dtype=bool)
        taken = 0
        while taken < count:
            gains = covers @ open_weight
            useful = gains > 0
            gains = gains + 1e-6 * numpy.minimum(nearest, 1e6)
            gains[~allowed | (nearest < setup["cluster_spacing"])] = -1
            best = int(numpy.argmax(gains))
            if gains[best] < 0 or (phase == "cover" and not useful[best]):
                break
            chosen.append(best)
            open_weight[covers[best] > 0] = 0
            nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - points[best, 0])
                                    + numpy.abs(points[:, 1] - points[best, 1]))
            taken += 1
        left = int(weights[open_weight > 0].sum())
        say(f"{phase}: {taken} centres, {left} logic cells left uncovered")
        if phase == "block" and taken < count:
            raise SystemExit(f"spare_cover: only {taken} of {count} centres fit beside the block")

    with open(args.output, "w") as handle:
        for index in chosen:
            handle.write(f"{int(points[index, 0])} {int(points[index, 1])}\n")
    say(f"{len(chosen)} centres written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
