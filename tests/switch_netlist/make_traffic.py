#!/usr/bin/env python3
"""Traffic for the clock switch test, with the records the reference model expects."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import ptd_model as model  # noqa: E402

STREAMS = 4
SYNC_BASE = 0x0001_0000


def word(stream, data):
    value = (stream << 30) | (len(data) << 24)
    for lane, byte in enumerate(data):
        value |= byte << (8 * lane)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--words", type=int, default=400, help="cycle count words after the syncs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Sync every stream, two words each
    words = []
    for stream in range(STREAMS):
        address = SYNC_BASE * (stream + 1)
        data = [model.SYNC_HEADER] + [(address >> (8 * lane)) & 0xFF for lane in range(4)]
        words.append(word(stream, data[:3]))
        words.append(word(stream, data[3:]))

    # Give each word one cycle count packet with its own count
    # A lost or repeated word then shows as a missing or repeated CYCLES
    # record of its stream.
    for index in range(arguments.words):
        stream = index % STREAMS
        count = 1000 * (stream + 1) + index // STREAMS + 1
        words.append(word(stream, [model.CYCLES_HEADER, 0x80 | (count & 0x7F), count >> 7]))

    # Ask the model for the records over an image of zeros
    fetches = [model.image_fetch(0, [0] * (model.WINDOW_BYTES // 8)) for _ in range(STREAMS)]
    expected = model.run(words, 0xF, fetches)
    for stream in range(STREAMS):
        if len(expected[stream]) != 2 + arguments.words // STREAMS + (stream < arguments.words % STREAMS):
            raise SystemExit(f"make_traffic: the model gave {len(expected[stream])} record words for stream {stream}")

    (out / "words.hex").write_text("".join(f"{value:08x}\n" for value in words))
    for stream in range(STREAMS):
        (out / f"expect{stream}.hex").write_text("".join(f"{value:08x}\n" for value in expected[stream]))
    counts = " ".join(str(len(records)) for records in expected)
    (out / "counts.txt").write_text(f"{len(words)} {counts}\n")
    print(f"make_traffic: {len(words)} words, record words per stream {counts}, in {out}")


if __name__ == "__main__":
    main()
