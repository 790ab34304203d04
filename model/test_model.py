# Reference model unit tests

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ptd_model as model  # noqa: E402
import gen_cases  # noqa: E402
from ptd_model import Entry, Packet, Record  # noqa: E402

BASE = 0x1000
STEPS = 200_000


def image(code, base=BASE):
    """Return a fetch function over little-endian code bytes placed at base."""
    window = bytearray(model.WINDOW_BYTES)
    window[:len(code)] = code
    words = [int.from_bytes(window[8 * k:8 * k + 8], "little") for k in range(model.WINDOW_BYTES // 8)]
    return model.image_fetch(base, words)


def halves(*values):
    data = bytearray()
    for value, length in values:
        data += value.to_bytes(length, "little")
    return bytes(data)


# Encodings from llvm-mc -triple=riscv32 -mattr=+c -show-encoding
ADDI_X1 = (0x00100093, 4)
C_NOP = (0x0001, 2)
BEQ_PLUS_10 = (0x00000563, 4)
C_J_PLUS_6 = (0xA019, 2)
RET = (0x00008067, 4)
C_BEQZ_PLUS_6 = (0xC119, 2)
MRET = (0x30200073, 4)

# Sync at 0x1000, a BEQ that straddles two words, C.J and RET
WALK_CODE = halves(ADDI_X1, C_NOP, BEQ_PLUS_10, C_J_PLUS_6, C_NOP, C_NOP, RET)


def test_split_words():
    words = [
        0x03030201,  # stream 0, three bytes
        0x7DAABB44,  # stream 1, ignored bits set, one byte
        0x80000000,  # stream 2, no byte
        0xC2000605,  # stream 3, disabled
        0x01FFFF04,  # stream 0, one byte
    ]
    assert model.split_words(words, 0x7) == [b"\x01\x02\x03\x04", b"\x44", b"", b""]


def test_parse_packets():
    data = bytes([
        0x41, 0x01, 0xFF,                    # garbage before the first sync
        0x08, 0x78, 0x56, 0x34, 0x12,        # sync 0x12345678
        0x00,                                # idle
        0x52,                                # two atoms, taken then not taken
        0x01, 0x85, 0x03,                    # branch address, two bytes
        0x02, 0x11, 0x10,                    # exception, cause 0x11, one byte
        0x03, 0xFF, 0x01,                    # cycle count 255
        0x01, 0x81, 0x82, 0x83, 0x84, 0xFD,  # branch address, five bytes
        0x04,                                # reserved header
        0x01, 0x02,                          # dropped while unsynchronized
        0x08, 0x01, 0x00, 0x00, 0x80,        # sync 0x80000000, bit 0 ignored
        0x03, 0x81, 0x82, 0x83, 0x84,        # fourth count byte with bit 7 set
        0x41,                                # dropped while unsynchronized
        0x08, 0x01, 0x02,                    # unfinished sync
    ])
    assert model.parse_packets(data) == [
        Packet("sync", 0x12345678),
        Packet("atoms", 0x2, 2),
        Packet("branch", 0x30A, 2),
        Packet("exception", 0x20, 1, 0x11),
        Packet("cycles", 255),
        Packet("branch", 0xA1018202, 5),
        Packet("malformed"),
        Packet("sync", 0x80000000),
        Packet("malformed"),
    ]


def test_packets_to_entries():
    packets = [
        Packet("sync", 0x12345678),
        Packet("branch", 0x30A, 2),
        Packet("exception", 0x2A00, 2, 0x11),
        Packet("branch", 0x40, 1),
        Packet("branch", 0xA1018202, 5),
        Packet("sync", 0xE0000000),
        Packet("branch", 0x1FFFFFFE, 4),
        Packet("branch", 0x0, 3),
        Packet("atoms", 0x5, 3),
        Packet("cycles", 9),
        Packet("malformed"),
    ]
    assert model.packets_to_entries(packets) == [
        Entry(model.SYNC, 0x12345678),
        Entry(model.BRANCH, 0x1234030A),
        Entry(model.EXCEPTION, 0x12342A00, 0x11),
        Entry(model.BRANCH, 0x12342A40),
        Entry(model.BRANCH, 0xA1018202),
        Entry(model.SYNC, 0xE0000000),
        Entry(model.BRANCH, 0xFFFFFFFE),
        Entry(model.BRANCH, 0xFFC00000),
        Entry(model.ATOMS, 0x5, 3),
        Entry(model.CYCLES, 9),
        Entry(model.ERROR, 0, model.MALFORMED),
    ]


def test_decode():
    cases = [
        # (encoding, length, address, class, target)
        (0x00000563, 4, 0x1006, model.CONDITIONAL, 0x1010),    # beq zero, zero, 10
        (0xFEB50CE3, 4, 0x2000, model.CONDITIONAL, 0x1FF8),    # beq a0, a1, -8
        (0x7E62FFE3, 4, 0x2000, model.CONDITIONAL, 0x2FFE),    # bgeu t0, t1, 4094
        (0x80D66063, 4, 0x2000, model.CONDITIONAL, 0x1000),    # bltu a2, a3, -4096
        (0x06B54263, 4, 0x2000, model.CONDITIONAL, 0x2064),    # blt a0, a1, 100
        (0xF8B55EE3, 4, 0x2000, model.CONDITIONAL, 0x1F9C),    # bge a0, a1, -100
        (0x010000EF, 4, 0x2000, model.DIRECT, 0x2010),         # jal ra, 16
        (0x801FF06F, 4, 0x0400, model.DIRECT, 0xFFFFFC00),     # jal zero, -2048
        (0x008780E7, 4, 0x2000, model.INDIRECT, 0),            # jalr ra, 8(a5)
        (0x00008067, 4, 0x2000, model.INDIRECT, 0),            # ret
        (0x30200073, 4, 0x2000, model.INDIRECT, 0),            # mret
        (0xA019, 2, 0x100A, model.DIRECT, 0x1010),             # c.j 6
        (0xBFFD, 2, 0x2000, model.DIRECT, 0x1FFE),             # c.j -2
        (0x2095, 2, 0x2000, model.DIRECT, 0x2064),             # c.jal 100
        (0x3001, 2, 0x2000, model.DIRECT, 0x1800),             # c.jal -2048
        (0xC119, 2, 0x2000, model.CONDITIONAL, 0x2006),        # c.beqz a0, 6
        (0xF4F5, 2, 0x2000, model.CONDITIONAL, 0x1FEC),        # c.bnez s1, -20
        (0xEFFD, 2, 0x2000, model.CONDITIONAL, 0x20FE),        # c.bnez a5, 254
        (0xD001, 2, 0x2000, model.CONDITIONAL, 0x1F00),        # c.beqz s0, -256
        (0x8082, 2, 0x2000, model.INDIRECT, 0),                # c.jr ra
        (0x9782, 2, 0x2000, model.INDIRECT, 0),                # c.jalr a5
        (0x0001, 2, 0x2000, model.ORDINARY, 0),                # c.nop
        (0x9002, 2, 0x2000, model.ORDINARY, 0),                # c.ebreak
        (0x852E, 2, 0x2000, model.ORDINARY, 0),                # c.mv a0, a1
        (0x952E, 2, 0x2000, model.ORDINARY, 0),                # c.add a0, a0, a1
        (0x8002, 2, 0x2000, model.ORDINARY, 0),                # c.jr with rs1 0, reserved
        (0x00B5B063, 4, 0x2000, model.ORDINARY, 0),            # branch opcode, funct3 3
        (0x00001167, 4, 0x2000, model.ORDINARY, 0),            # JALR opcode, funct3 1
        (0x10200073, 4, 0x2000, model.ORDINARY, 0),            # sret
        (0x0000001F, 4, 0x2000, model.ORDINARY, 0),            # bits 1:0 are 11, so 32 bits
    ]
    for encoding, length, address, kind, target in cases:
        fetch = image(bytes(address & 7) + encoding.to_bytes(length, "little"), address & ~7)
        instruction = model.decode(fetch, address)
        assert (instruction.length, instruction.kind) == (length, kind), hex(encoding)
        if kind in (model.CONDITIONAL, model.DIRECT):
            assert instruction.target == target, hex(encoding)


def test_walk_atoms_and_branch():
    entries = [
        Entry(model.SYNC, 0x1000),
        Entry(model.ATOMS, 0b0, 1),
        Entry(model.BRANCH, 0x1000),
        Entry(model.ATOMS, 0b1, 1),
        Entry(model.CYCLES, 500),
    ]
    assert model.walk(entries, image(WALK_CODE), STEPS) == [
        Record("sync", 0, 0x1000),
        Record("range", 4, 0x1000),
        Record("range", 1, 0x1010),
        Record("range", 3, 0x1000),
        Record("cycles", 500),
    ]


def test_walk_atom_order_and_cycles():
    code = halves(C_BEQZ_PLUS_6, ADDI_X1, BEQ_PLUS_10, C_NOP, C_NOP, C_NOP, RET)
    entries = [
        Entry(model.SYNC, 0x1000),
        Entry(model.ATOMS, 0b10, 2),
        Entry(model.BRANCH, 0x1000),
        Entry(model.ATOMS, 0b0, 1),
        Entry(model.CYCLES, 1),
        Entry(model.ATOMS, 0b1, 1),
    ]
    assert model.walk(entries, image(code), STEPS) == [
        Record("sync", 0, 0x1000),
        Record("range", 3, 0x1000),
        Record("range", 1, 0x1010),
        Record("range", 1, 0x1000),
        Record("cycles", 1),
        Record("range", 2, 0x1002),
    ]


def test_walk_exception():
    code = halves(ADDI_X1, ADDI_X1, ADDI_X1, RET) + bytes(0xF0) + halves(C_NOP, C_NOP, MRET)
    entries = [
        Entry(model.SYNC, 0x1000),
        Entry(model.EXCEPTION, 0x1008, 0x8B),
        Entry(model.BRANCH, 0x1100),
        Entry(model.BRANCH, 0x1008),
        Entry(model.CYCLES, 7),
        Entry(model.EXCEPTION, 0x1008, 0x0C),
        Entry(model.BRANCH, 0x1104),
    ]
    assert model.walk(entries, image(code), STEPS) == [
        Record("sync", 0, 0x1000),
        Record("range", 2, 0x1000),
        Record("exception", 0x8B, 0x1008),
        Record("range", 3, 0x1100),
        Record("cycles", 7),
        Record("exception", 0x0C, 0x1008),
    ]


def test_walk_errors():
    code = halves(BEQ_PLUS_10, ADDI_X1, RET)
    entries = [
        # Error 2 at the sync address, then entries dropped up to a sync
        Entry(model.SYNC, 0x1000),
        Entry(model.BRANCH, 0x2000),
        Entry(model.CYCLES, 3),
        Entry(model.ERROR, 0, model.MALFORMED),
        # Error 3 after one instruction
        Entry(model.SYNC, 0x1004),
        Entry(model.ATOMS, 0b1, 1),
        # Error 4
        Entry(model.SYNC, 0x1004),
        Entry(model.EXCEPTION, 0x1004, 5),
        Entry(model.ATOMS, 0b1, 1),
        Entry(model.CYCLES, 9),
        # Error 4 with a sync after the exception, which stays at the head
        Entry(model.SYNC, 0x1004),
        Entry(model.EXCEPTION, 0x1004, 6),
        # Malformed packet
        Entry(model.SYNC, 0x1004),
        Entry(model.ERROR, 0, model.MALFORMED),
        Entry(model.SYNC, 0x1000),
    ]
    records = model.walk(entries, image(code), STEPS)
    assert records == [
        Record("sync", 0, 0x1000),
        Record("error", 2, 0x1000),
        Record("sync", 0, 0x1004),
        Record("range", 1, 0x1004),
        Record("error", 3, 0x1008),
        Record("sync", 0, 0x1004),
        Record("exception", 5, 0x1004),
        Record("error", 4, 0x1004),
        Record("sync", 0, 0x1004),
        Record("exception", 6, 0x1004),
        Record("error", 4, 0x1004),
        Record("sync", 0, 0x1004),
        Record("error", 1, 0x1004),
        Record("sync", 0, 0x1000),
    ]


def test_range_limit():
    # Zeros are 16-bit ordinary instructions, so 98,304 of them come before the JALR
    jalr_address = 0x30000

    def fetch(address):
        return RET[0] if address == jalr_address else 0

    entries = [Entry(model.SYNC, 0), Entry(model.BRANCH, 0x40)]
    assert model.walk(entries, fetch, STEPS) == [
        Record("sync", 0, 0),
        Record("range", 65535, 0),
        Record("range", 32770, 0x1FFFE),
    ]


def test_record_words():
    records = [
        Record("range", 65535, 0x80000000),
        Record("exception", 0x8B, 0x1008),
        Record("cycles", (1 << 28) - 1),
        Record("sync", 0, 0xFFFFFFFE),
        Record("error", 4, 0x1234),
    ]
    assert model.record_words(records, 2) == [
        0x8000FFFF, 0x80000000,
        0x9000008B, 0x00001008,
        0xAFFFFFFF,
        0xB0000000, 0xFFFFFFFE,
        0xB8000004, 0x00001234,
    ]


def test_run():
    words = [
        0xC3100008,  # stream 3: sync 0x1000
        0x3C123456,  # stream 0, ignored bits set, no byte
        0xC3400000,  # stream 3: one atom, not taken
        0xC3410001,  # stream 3: branch 0x1000 in one byte, one atom taken
        0xC303F403,  # stream 3: cycle count 500
    ]
    fetches = [image(b"")] * 3 + [image(WALK_CODE)]
    assert model.run(words, 0xF, fetches, STEPS) == [[], [], [], [
        0xF0000000, 0x1000,
        0xC0000004, 0x1000,
        0xC0000001, 0x1010,
        0xC0000003, 0x1000,
        0xE00001F4,
    ]]


def test_generator_encoders():
    assert gen_cases.encode_branch(0, 0, 0, 10) == 0x00000563
    assert gen_cases.encode_branch(0, 10, 11, -8) == 0xFEB50CE3
    assert gen_cases.encode_branch(7, 5, 6, 4094) == 0x7E62FFE3
    assert gen_cases.encode_branch(6, 12, 13, -4096) == 0x80D66063
    assert gen_cases.encode_jal(1, 16) == 0x010000EF
    assert gen_cases.encode_jal(0, -2048) == 0x801FF06F
    assert gen_cases.encode_jalr(1, 15, 8) == 0x008780E7
    assert gen_cases.encode_compressed_jump(5, 6) == 0xA019
    assert gen_cases.encode_compressed_jump(5, -2) == 0xBFFD
    assert gen_cases.encode_compressed_jump(1, 100) == 0x2095
    assert gen_cases.encode_compressed_jump(1, -2048) == 0x3001
    assert gen_cases.encode_compressed_branch(6, 2, 6) == 0xC119
    assert gen_cases.encode_compressed_branch(7, 1, -20) == 0xF4F5
    assert gen_cases.encode_compressed_branch(7, 7, 254) == 0xEFFD
    assert gen_cases.encode_compressed_branch(6, 0, -256) == 0xD001
    assert gen_cases.encode_compressed_jr(0, 1) == 0x8082
    assert gen_cases.encode_compressed_jr(1, 15) == 0x9782


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
