from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 61)
    case.init_retire([4], blocks=(40, 72, 104))

    # registers of both domains; a write to ID is ignored
    case.ring_write(0x0000, 0x1234_5678)
    case.ring_read(0x0000, 0x50465231)
    case.ring_read(0x0004, 0, 0x3)
    case.ring_read(0x0100, 16, 0xFF)
    case.ring_write(0x0100, 0x23)
    case.ring_read(0x0100, 0x23, 0xFF)
    case.ring_write(0x0100, 16)
    case.ring_read(0x0104, 0, 0x7F)
    case.ring_write(0x0110, 0)
    case.ring_read(0x0110, 0, 0xF)
    case.ring_read(0x0114, 0, 0x3F01FF)
    case.ring_write(0x1000 + 4 * 17, 0x1234_5678)
    case.ring_read(0x1000 + 4 * 17, 0x1234_5678)
    case.ring_write(0x2000 + 4 * 63, 0x0ABC_DEC0)
    case.ring_read(0x2000 + 4 * 63, 0x0ABC_DEC0, 0x0FFF_FFC0)

    # errors: unknown addresses and opcode
    case.ring_read(0x0200, error=True)
    case.ring_read(0x0008, error=True)
    case.ring_read(0x3000, error=True)
    case.ring(0x03, 0x0100, error=True)

    # packets for other nodes pass unchanged
    case.ring(0x01, 0x0100, node=0x33)
    case.ring(0x02, 0xBEEF, data=0xCAFEF00D, node=0x51)
    case.ring(0x7E, 0x0004, data=0x01020304, node=0x00)

    # a byte inside a response sets overrun, which write-1 clears
    case.ring_read(0x0000, 0x50465231, overrun=True)
    case.ring_read(0x0004, 0x2, 0x2)
    case.ring_write(0x0004, 0x2)
    case.ring_read(0x0004, 0, 0x2)

    # ring accesses during traffic
    case.knob(6, 900)
    for number in range(4):
        case.ring_read(0x0000, 0x50465231, mode=RING_BACKGROUND)
        case.ring_read(0x0100, 16, 0xFF, mode=RING_BACKGROUND)
        case.ring_write(0x1000 + 4 * (20 + number), number * 0x1111, mode=RING_BACKGROUND)
        case.ring(0x01, 0x0010 * number, node=0x44, mode=RING_BACKGROUND)
        case.stripe(number, 2 * number, 2, 100 + number, 0, lower=False)
    case.wait(WAIT_RING)
    for number in range(4):
        case.ring_read(0x1000 + 4 * (20 + number), number * 0x1111)

    # a ring write to the bitmap word of a block that is being retired, timed to reach the core
    # around the failing status, which comes 1,000 cycles after the program command
    case.latency(4, 1000)
    for number, block in enumerate((40, 72, 104)):
        word, bit = bitmap_index(4, block)
        value = 0x00F0_0F00 ^ (0x3 << ((bit + 4) % 30))
        value &= ~(1 << bit)
        case.ring_write(0x1000 + 4 * word, value, mode=RING_ON_FAIL, delay=915 + 20 * number)
        stripe = case.stripe(number % 4, 4, 1, block, 0, lower=False)
        case.fail(stripe.members[0].ppa)
        case.bitmap_overrides[word] = (value, MASK & ~(1 << bit))
        case.wait(WAIT_QUIET)
