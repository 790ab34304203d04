#!/usr/bin/env python3
"""Live pin order against the LEF abstract"""

import sys


def fail_to_run(message):
    print(f"check_pin_order: error: {message}")
    print("FAIL check_pin_order: the check could not run")
    sys.exit(1)


def read_order(path):
    """Return [(edge, pin)] in file order."""
    order = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_to_run(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 2 or words[0] not in ("notch_east", "notch_south"):
            fail_to_run(f"{path}:{number}: unread line '{text}'")
        order.append((words[0], words[1]))
    return order


def read_lef(path):
    """Return the pins {name: [(layer, x0, y0, x1, y1)]} and the OVERLAP rectangles."""
    pins = {}
    overlap = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_to_run(f"cannot read {path}: {error}")
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if pin is not None:
                pins[pin].append((layer,) + box)
            elif in_obs and layer == "OVERLAP":
                overlap.append(box)
    return pins, overlap


def main():
    if len(sys.argv) != 3:
        print("usage: scripts/check_pin_order.py PIN_ORDER_FILE LEF", file=sys.stderr)
        sys.exit(2)
    order_path, lef_path = sys.argv[1:]
    order = read_order(order_path)
    pins, overlap = read_lef(lef_path)
    print(f"check_pin_order: {len(order)} pins in {order_path}, {len(pins)} pins in {lef_path}")

    # Find the notch from the L outline
    # The upper rectangle of the L starts at the notch's inner corner.
    if len(overlap) != 2:
        fail_to_run(f"the LEF outline has {len(overlap)} OVERLAP rectangles, not the two of the L")
    upper = max(overlap, key=lambda box: box[1])
    notch_x, notch_y = upper[0], upper[1]
    top = upper[3]
    print(f"check_pin_order: notch inner corner at ({notch_x}, {notch_y})")

    # Place each LEF pin on a notch edge, if it lies on one
    def side(boxes):
        for layer, x0, y0, x1, y1 in boxes:
            if abs(x0 - notch_x) < 1e-6 and y0 >= notch_y and y1 <= top:
                return "notch_east", layer, (y0 + y1) / 2 - notch_y
            if abs(y1 - notch_y) < 1e-6 and x1 <= notch_x:
                return "notch_south", layer, notch_x - (x0 + x1) / 2
        return None, None, None

    layers = {"notch_east": "Metal3", "notch_south": "Metal2"}
    failures = []
    listed = set()
    last = {"notch_east": -1.0, "notch_south": -1.0}
    distances = {"notch_east": [], "notch_south": []}
    for edge, name in order:
        if name in listed:
            failures.append(f"{name} is listed twice")
            continue
        listed.add(name)
        if name not in pins:
            failures.append(f"{name} is not a pin of the LEF")
            continue
        found, layer, distance = side(pins[name])
        if found != edge:
            failures.append(f"side: {name} is on {found or 'no notch edge'} in the LEF, on {edge} in the file")
            continue
        if layer != layers[edge]:
            failures.append(f"layer: {name} is on {layer}, not {layers[edge]}")
        if distance <= last[edge]:
            failures.append(f"order: {name} lies {distance:.2f} um from the corner on {edge}, "
                            f"not beyond the pin before it ({last[edge]:.2f} um)")
        last[edge] = max(last[edge], distance)
        distances[edge].append(distance)

    # Every pin on the notch edges is in the file
    for name, boxes in sorted(pins.items()):
        found, layer, distance = side(boxes)
        if found and name not in listed:
            failures.append(f"side: {name} is on {found} in the LEF but not in the file")

    for edge, values in distances.items():
        if values:
            steps = [later - earlier for earlier, later in zip(values, values[1:])]
            pitch = f", pitch {min(steps):.2f} to {max(steps):.2f} um" if steps else ""
            print(f"INFO {edge}: {len(values)} pins, first {values[0]:.2f} um from the corner{pitch}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL check_pin_order: {len(failures)} differences between {order_path} and {lef_path}")
        sys.exit(1)
    print(f"PASS check_pin_order: {len(order)} pins on their notch edges, in the file's order")


main()
