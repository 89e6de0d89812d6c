#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

SUPPLY = 0.7


def parse():
    parser = argparse.ArgumentParser(
        description="Static drop of one rail on the M8 and M9 layers alone, with the virus "
        "current spread evenly over the die and the bumps as ideal sources.")
    parser.add_argument("--power-mw", type=float, required=True)
    parser.add_argument("--sheet", type=float, default=0.401, help="ohm a square of M8 and M9")
    parser.add_argument("--grid", choices=("columns", "mesh"), required=True)
    parser.add_argument("--mesh-pitch", type=float, default=6.0,
                        help="um from one VDD wire of 2 um to the next")
    parser.add_argument("--die", type=float, nargs=2, default=(482.76, 210.33))
    parser.add_argument("--bumps", type=int, nargs=2, default=(9, 4))
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--pad-radius", type=float, default=8.0)
    args = parser.parse_args()
    if args.power_mw <= 0 or args.sheet <= 0:
        sys.exit("FAIL power and sheet resistance must be positive")
    if (args.bumps[0] - 1) * args.bump_pitch + 2 * args.pad_radius > args.die[0]:
        sys.exit("FAIL the bump columns do not fit on the die")
    return args


# LAYERS
# Conductance of one rail per square, in x on M8 and in y on M9, on cells of 1 um.
def layers(args, width, height, bump_x):
    x = np.arange(width) + 0.5
    if args.grid == "mesh":
        cover = 2.0 / args.mesh_pitch
        gx = np.full((height, width), cover / args.sheet)
        gy = np.full((height, width), cover / args.sheet)
        first = bump_x[len(bump_x) // 2] - args.mesh_pitch / 4
        first -= args.mesh_pitch * math.floor(first / args.mesh_pitch)
        wires = list(np.arange(first, args.die[0], args.mesh_pitch))
    else:
        gx = np.full((height, width), 0.25 / args.sheet)
        gy = np.zeros((height, width))
        wires = []
        for column in bump_x:
            inside = (x > column - 8.75) & (x < column - 1.25)
            gy[:, inside] = (8.0 / 7.5) / args.sheet
            wires += [column - 2.25, column - 6.58]
    return gx, gy, wires


def solve(args):
    width, height = int(round(args.die[0])), int(round(args.die[1]))
    columns, rows = args.bumps
    bump_x = [(args.die[0] - (columns - 1) * args.bump_pitch) / 2 + c * args.bump_pitch
              for c in range(columns)]
    bump_y0 = (args.die[1] - (rows - 1) * args.bump_pitch) / 2
    gx, gy, wires = layers(args, width, height, bump_x)

    # FEED POINTS
    # As the floorplan writes them, 4 um apart along each wire of the rail under a pad.
    # The column straps took every point of a wire whose centre lay under the pad.
    index = np.arange(width * height).reshape(height, width)
    fixed = np.zeros(width * height, bool)
    for c, column in enumerate(bump_x):
        for r in range(rows):
            if (c + r) % 2:
                continue
            y = bump_y0 + r * args.bump_pitch
            for wire in wires:
                for step in (-6.0, -2.0, 2.0, 6.0):
                    reach = abs(wire - column) if args.grid == "columns" else math.hypot(wire - column, step)
                    if reach <= args.pad_radius:
                        fixed[index[int(y + step), int(wire)]] = True
    if not fixed.any():
        sys.exit("FAIL no feed point lands on the die")

    # NETWORK
    def series(a, b):
        return np.where((a > 0) & (b > 0), 2 * a * b / np.maximum(a + b, 1e-30), 0.0)

    cx = series(gx[:, :-1], gx[:, 1:])
    cy = series(gy[:-1, :], gy[1:, :])

    def apply(volts):
        v = volts.reshape(height, width)
        out = np.zeros((height, width))
        flow = cx * (v[:, :-1] - v[:, 1:])
        out[:, :-1] += flow
        out[:, 1:] -= flow
        flow = cy * (v[:-1, :] - v[1:, :])
        out[:-1, :] += flow
        out[1:, :] -= flow
        out = out.ravel()
        out[fixed] = volts[fixed]
        return out

    # CONJUGATE GRADIENTS
    current = args.power_mw * 1e-3 / SUPPLY / (width * height)
    rhs = np.full(width * height, current)
    rhs[fixed] = 0.0
    drop = np.zeros(width * height)
    residual = rhs - apply(drop)
    direction = residual.copy()
    norm = residual @ residual
    for _ in range(50000):
        product = apply(direction)
        step = norm / (direction @ product)
        drop += step * direction
        residual -= step * product
        new_norm = residual @ residual
        if math.sqrt(new_norm) < 1e-13:
            break
        direction = residual + new_norm / norm * direction
        norm = new_norm
    else:
        sys.exit("FAIL the solution did not converge")
    return drop.reshape(height, width) * 1e3, bump_x


def main():
    args = parse()
    drop, bump_x = solve(args)
    inner = drop[:, int(bump_x[0]):int(bump_x[-1])]
    worst = np.unravel_index(drop.argmax(), drop.shape)
    print(f"grid {args.grid}, {args.power_mw:.0f} mW, {args.sheet:.3f} ohm a square")
    print(f"worst {drop.max():.1f} mV ({100 * drop.max() / 1e3 / SUPPLY:.2f}%) "
          f"at x {worst[1]} um, y {worst[0]} um")
    print(f"worst between the outer bump columns {inner.max():.1f} mV")
    print(f"median {np.median(drop):.1f} mV")


if __name__ == "__main__":
    main()
