#!/usr/bin/env python3
# Congestion map of the global routes

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

FONT = "/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf"
PIXELS_PER_GCELL = 3
CAPTION_HEIGHT = 52

# Colour ramp of demand over free tracks, red at full and above
RAMP = [
    (0.0, (20, 20, 60)),
    (0.4, (30, 110, 180)),
    (0.6, (60, 180, 80)),
    (0.8, (240, 220, 40)),
    (1.0, (230, 40, 30)),
]


def fail(message):
    print(f"congestion_map: FAIL, {message}", flush=True)
    sys.exit(1)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the {what} {path}: {error}")


def read_grid(path):
    grid = {"layers": {}}
    for line in read_text(path, "grid dump").splitlines():
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "dbu":
                grid["dbu"] = int(fields[1])
            elif fields[0] == "die":
                grid["die"] = [int(value) for value in fields[1:5]]
            elif fields[0] in ("grid_x", "grid_y"):
                grid[fields[0]] = np.array([int(value) for value in fields[1:]])
            elif fields[0] == "layer":
                name, direction, pitch, reserve = fields[1:5]
                grid["layers"][name] = {"horizontal": direction == "HORIZONTAL",
                                        "pitch": int(pitch), "reserve": float(reserve)}
            else:
                fail(f"unknown line in {path}: {line}")
        except (ValueError, IndexError):
            fail(f"unparsed line in {path}: {line}")
    for key in ("dbu", "die", "grid_x", "grid_y"):
        if key not in grid or (key != "dbu" and len(grid[key]) == 0):
            fail(f"no {key} in {path}")
    if not grid["layers"]:
        fail(f"no routing layers in {path}")
    return grid


def read_srams(path, dbu):
    srams = []
    for line in read_text(path, "SRAM list").splitlines():
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed line in {path}: {line}")
        labels = re.findall(r"u_([a-z]+[0-9]+)", fields[0])
        label = labels[-1].upper() if labels else fields[0]
        srams.append((label, [int(value) / dbu for value in fields[1:]]))
    if not srams:
        fail(f"no SRAMs in {path}")
    return srams


def wire_demand(path, grid):
    """Wires through each gcell, by layer, from the guides' runs of more than one gcell."""
    edges_x = np.append(grid["grid_x"], grid["die"][2])
    edges_y = np.append(grid["grid_y"], grid["die"][3])
    shape = (len(edges_y) - 1, len(edges_x) - 1)
    demand = {name: np.zeros(shape) for name in grid["layers"]}
    runs = 0
    for line in read_text(path, "guides").splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[4] not in demand:
            continue
        x0, y0, x1, y1 = (int(value) for value in fields[:4])
        column0 = np.searchsorted(edges_x, x0, side="right") - 1
        column1 = np.searchsorted(edges_x, x1, side="left") - 1
        row0 = np.searchsorted(edges_y, y0, side="right") - 1
        row1 = np.searchsorted(edges_y, y1, side="left") - 1
        along = column1 > column0 if grid["layers"][fields[4]]["horizontal"] else row1 > row0
        if along:
            demand[fields[4]][row0:row1 + 1, column0:column1 + 1] += 1
            runs += 1
    if runs == 0:
        fail(f"no wire runs on {' '.join(demand)} in {path}")
    return demand, edges_x, edges_y


def free_tracks(grid, edges_x, edges_y):
    """Tracks left to global routing in each gcell, by direction, after the reserves."""
    width = np.diff(edges_x)[np.newaxis, :]
    height = np.diff(edges_y)[:, np.newaxis]
    tracks = {True: 0.0, False: 0.0}
    for layer in grid["layers"].values():
        across = height if layer["horizontal"] else width
        tracks[layer["horizontal"]] = tracks[layer["horizontal"]] + across / layer["pitch"] * (1.0 - layer["reserve"])
    return tracks


def overflow_gcells(path):
    """Overflow and box in um of each gcell in the report."""
    text = read_text(path, "congestion report")
    entries = re.findall(r"capacity:\d+ usage:\d+ congestion:(-?\d+)\s*\n\s*bbox = "
                         r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.strip() and not entries:
        fail(f"no gcells parsed in {path}")
    if text.count("violation type:") != len(entries):
        fail(f"{text.count('violation type:')} entries in {path}, {len(entries)} parsed")

    # Take the congestion field as the overflow
    # Some gcells are listed with usage within capacity. The congestion fields add up to the
    # overflow that the routing log gives, so they are counted instead.
    return [(int(congestion), [float(value) for value in box])
            for congestion, *box in entries if int(congestion) > 0]


def final_overflow(path):
    """Total overflow of the last final congestion table in the routing log."""
    text = read_text(path, "routing log")
    tables = text.split("Final congestion report")
    if len(tables) < 2:
        fail(f"no final congestion report in {path}")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", tables[-1], re.MULTILINE)
    if not total:
        fail(f"no total line in the last final congestion report of {path}")
    return int(total.group(1))


def colour_table():
    table = np.zeros((256, 3), dtype=np.uint8)
    for index in range(256):
        value = index / 255
        for (start, low), (end, high) in zip(RAMP, RAMP[1:]):
            if value <= end:
                share = (value - start) / (end - start)
                table[index] = [round(low[k] + share * (high[k] - low[k])) for k in range(3)]
                break
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, help="folder of guides.txt, grid.txt and srams.txt")
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--route-log", required=True, help="log of the global routing stage")
    parser.add_argument("--reserve", action="append", default=[], metavar="LAYER=SHARE",
                        help="share of a layer's tracks kept free, in place of the dump's")
    parser.add_argument("--gcell", type=float, help="gcell size in um, in place of the database's grid")
    parser.add_argument("--title", default="Global routes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    dump = Path(args.dump)
    grid = read_grid(dump / "grid.txt")
    dbu = grid["dbu"]

    # Apply the reserves and grid given on the command line
    for item in args.reserve:
        name, _, share = item.partition("=")
        if name not in grid["layers"]:
            fail(f"--reserve names {name}, not a signal layer of {dump / 'grid.txt'}")
        try:
            grid["layers"][name]["reserve"] = float(share)
        except ValueError:
            fail(f"unparsed --reserve {item}")
    if args.gcell:
        step = round(args.gcell * dbu)
        grid["grid_x"] = np.arange(grid["die"][0], grid["die"][2], step)
        grid["grid_y"] = np.arange(grid["die"][1], grid["die"][3], step)
    reserves = " ".join(f"{name} {layer['reserve']:.2f}" for name, layer in grid["layers"].items())
    print(f"congestion_map: reserves {reserves}", flush=True)

    # Read the SRAMs and the overflow
    srams = read_srams(dump / "srams.txt", dbu)
    overflow = overflow_gcells(args.report)
    log_overflow = final_overflow(args.route_log)

    # Drop a report that global routing did not rewrite
    # The router writes the report only when routing ends with overflow, so after a clean
    # route the file is left over from an earlier run.
    if log_overflow == 0 and overflow:
        print(f"congestion_map: {args.report} lists {len(overflow)} overflowing gcells, but the last "
              f"routing in {args.route_log} ended without overflow, so the report is ignored", flush=True)
        overflow = []

    # Divide wire demand by the free tracks
    demand, edges_x, edges_y = wire_demand(dump / "guides.txt", grid)
    tracks = free_tracks(grid, edges_x, edges_y)
    by_direction = {True: 0.0, False: 0.0}
    for name, layer in grid["layers"].items():
        by_direction[layer["horizontal"]] = by_direction[layer["horizontal"]] + demand[name]
    use = np.maximum(by_direction[True] / tracks[True], by_direction[False] / tracks[False])
    print(f"congestion_map: {use.shape[1]} x {use.shape[0]} gcells, peak demand {use.max():.2f} "
          f"of the free tracks, {np.mean(use > 1.0) * 100:.2f}% of gcells above 1.0", flush=True)

    # Paint the gcells, north up
    scale = PIXELS_PER_GCELL
    pixels = colour_table()[np.clip(use * 255, 0, 255).astype(int)][::-1]
    pixels = pixels.repeat(scale, axis=0).repeat(scale, axis=1)
    rows = pixels.shape[0]
    pixels = np.concatenate([pixels, np.zeros((CAPTION_HEIGHT, pixels.shape[1], 3), dtype=np.uint8)])
    gcell_x = (edges_x[1] - edges_x[0]) / dbu
    gcell_y = (edges_y[1] - edges_y[0]) / dbu

    def point(x, y):
        return (x - grid["die"][0] / dbu) / gcell_x * scale, rows - (y - grid["die"][1] / dbu) / gcell_y * scale

    # Draw the SRAM outlines and the overflowing gcells
    draw = []
    for label, (x0, y0, x1, y1) in srams:
        left, top = point(x0, y1)
        right, bottom = point(x1, y0)
        draw += ["-fill", "none", "-stroke", "white", "-strokewidth", "2",
                 "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}",
                 "-stroke", "none", "-fill", "white", "-pointsize", "20",
                 "-draw", f"text {left + 8:.0f},{top + 26:.0f} '{label}'"]
    for _, (x0, y0, x1, y1) in overflow:
        x, y = point((x0 + x1) / 2, (y0 + y1) / 2)
        draw += ["-fill", "none", "-stroke", "magenta", "-strokewidth", "2",
                 "-draw", f"circle {x:.0f},{y:.0f} {x + 7:.0f},{y:.0f}"]

    # Write the caption
    if overflow:
        tracks_over = sum(excess for excess, _ in overflow)
        status = f"{len(overflow)} overflowing gcells circled ({tracks_over} tracks)"
    else:
        status = "no overflow"
    lines = [f"{args.title}: {status}",
             f"Wire demand over free tracks (blue 0, red 1.0 and above) after the reserves {reserves}"]
    for number, text in enumerate(lines):
        draw += ["-stroke", "none", "-fill", "white", "-pointsize", "17",
                 "-draw", f"text 10,{rows + 21 + 24 * number} '{text}'"]

    # Write the picture through ImageMagick
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(b"P6 %d %d 255\n" % (pixels.shape[1], pixels.shape[0]))
        raw.write(pixels.tobytes())
        raw.flush()
        result = subprocess.run(["convert", raw.name, "-font", FONT] + draw + ["-colors", "64", "-strip", str(output)])
    if result.returncode != 0 or not output.is_file():
        fail(f"convert did not write {output}")
    print(f"congestion_map: wrote {output}, {pixels.shape[1]} x {pixels.shape[0]} pixels, "
          f"{output.stat().st_size // 1024} kB, {status}", flush=True)


if __name__ == "__main__":
    main()
