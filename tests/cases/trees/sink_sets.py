# Generates the sink sets and floors of the tree tests from fixed seeds; nothing here is read from a file.

import random

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
FLOP_WIDTH = 13.92                       # sg13g2_dfrbp_1 LEF SIZE
PIN_OFFSET = (0.43, 1.48)                # pin D of sg13g2_dfrbp_1, centre of its first RECT

# RM_IHPSG13_1P_1024x64_c2_bm_bist LEF SIZE
SRAM_SIZE = (784.48, 336.46)


def rows(width, height, x=0.0, y=0.0):
    count = int(width / SITE_WIDTH)
    result = []
    for index in range(int(height / ROW_HEIGHT)):
        result.append({
            "name": f"ROW_{index}",
            "x": x,
            "y": round(y + index * ROW_HEIGHT, 4),
            "site_width": SITE_WIDTH,
            "site_height": ROW_HEIGHT,
            "count": count,
            "orient": "R0" if index % 2 == 0 else "MX",
        })
    return result


class Placement:
    """Flops placed on legal sites without overlap, in a fixed order."""

    def __init__(self, row_list, keep_out=()):
        self.rows = row_list
        self.keep_out = list(keep_out)
        self.used = {row["name"]: [] for row in row_list}
        self.placed = []

    def _free(self, row, x0, x1):
        if x1 > row["x"] + row["count"] * row["site_width"]:
            return False
        y0, y1 = row["y"], row["y"] + row["site_height"]
        for box in self.keep_out:
            if x0 < box[2] and box[0] < x1 and y0 < box[3] and box[1] < y1:
                return False
        return all(x1 <= a or b <= x0 for a, b in self.used[row["name"]])

    def place(self, name, x, y):
        """Place a flop at the first free site at or after (x, y), searching row by row outwards."""
        base = min(range(len(self.rows)), key=lambda i: abs(self.rows[i]["y"] - y))
        for step in range(len(self.rows)):
            for index in (base + step, base - step):
                if not 0 <= index < len(self.rows):
                    continue
                row = self.rows[index]
                site = max(0, round((x - row["x"]) / SITE_WIDTH))
                while site < row["count"]:
                    x0 = round(row["x"] + site * SITE_WIDTH, 4)
                    if self._free(row, x0, x0 + FLOP_WIDTH):
                        self.used[row["name"]].append((x0, x0 + FLOP_WIDTH))
                        self.placed.append({
                            "name": name,
                            "master": "sg13g2_dfrbp_1",
                            "box": (x0, row["y"], round(x0 + FLOP_WIDTH, 4), round(row["y"] + ROW_HEIGHT, 4)),
                            "fill": False,
                        })
                        return x0 + PIN_OFFSET[0], row["y"] + PIN_OFFSET[1]
                    site += 1
        raise RuntimeError(f"no site for {name}")


def spread(count, box, seed, keep_out=(), die=None):
    """Sink points on flops placed at random over box = (x0, y0, x1, y1); returns (points, floor rows, placed)."""
    die = die or (0.0, 0.0, box[2], box[3])
    row_list = rows(die[2] - die[0], die[3] - die[1], die[0], die[1])
    placement = Placement(row_list, keep_out)
    generator = random.Random(seed)
    points = []
    for index in range(count):
        x = generator.uniform(box[0], box[2] - FLOP_WIDTH)
        y = generator.uniform(box[1], box[3] - ROW_HEIGHT)
        points.append((f"u_ff_{index}", *placement.place(f"u_ff_{index}", x, y)))
    return points, row_list, placement.placed


def die_2000():
    """2,000 flops over a 1,000 x 1,000 um die."""
    return spread(2000, (0.0, 0.0, 1000.0, 1000.0), seed=2000)


def datapath_512():
    """512 flops in a 1,500 um datapath strip, six rows high."""
    die = (0.0, 0.0, 1600.0, 1000.0)
    row_list = rows(die[2], die[3])
    placement = Placement(row_list)
    points = []
    first_row = 132                                 # y = 498.96 um
    per_row = 86
    pitch = 1500.0 / per_row
    for index in range(512):
        row = row_list[first_row + index // per_row]
        x = 50.0 + (index % per_row) * pitch
        points.append((f"u_dp_{index}", *placement.place(f"u_dp_{index}", x, row["y"])))
    return points, row_list, placement.placed


def macro_sides():
    """40 flops above and 40 below a 784 x 336 um SRAM; returns (points, rows, placed, die, macro, halo)."""
    die = (0.0, 0.0, 1200.0, 900.0)
    macro = (208.0, 282.24, 208.0 + SRAM_SIZE[0], 282.24 + SRAM_SIZE[1])
    halo = 10.0
    blocked = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
    row_list = rows(die[2], die[3])
    placement = Placement(row_list, keep_out=[blocked])
    generator = random.Random(784)
    points = []
    for index in range(80):
        x = generator.uniform(220.0, 980.0 - FLOP_WIDTH)
        y = generator.uniform(640.0, 860.0) if index % 2 == 0 else generator.uniform(20.0, 250.0)
        points.append((f"u_side_{index}", *placement.place(f"u_side_{index}", x, y)))
    return points, row_list, placement.placed, die, macro, halo


def sram_address():
    """Pin A_ADDR[0] of 8 SRAMs, spread over 800 um along x."""
    return [(f"u_sram_{index}/A_ADDR[0]", 100.0 + index * 800.0 / 7, 400.0) for index in range(8)]


def mixed_polarity(count=64, seed=64):
    """Flops over a 300 x 300 um area, each wanting one polarity at random."""
    points, row_list, placed = spread(count, (0.0, 0.0, 300.0, 300.0), seed=seed)
    generator = random.Random(seed + 1)
    return [(name, x, y, generator.randrange(2)) for name, x, y in points], row_list, placed


def critical_1500():
    """1,500 flops over 1,000 x 1,000 um: 4 at -0.3 ns, 1,000 with slack 0.3 to 2 ns, 496 untimed."""
    points, row_list, placed = spread(1500, (0.0, 0.0, 1000.0, 1000.0), seed=1500)
    generator = random.Random(1501)
    critical = set(generator.sample(range(1500), 4))
    others = [i for i in range(1500) if i not in critical]
    timed = set(generator.sample(others, 1000))
    slacks = []
    for index in range(1500):
        if index in critical:
            slacks.append(-0.3)
        elif index in timed:
            slacks.append(round(generator.uniform(0.3, 2.0), 4))
        else:
            slacks.append(None)
    return points, slacks, row_list, placed
