from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 81)
    case.knob(6, 1500)
    case.ring_write(0x0100, 0x2B)
    case.ring_read(0x0000, 0x50465231, overrun=True)
    case.ring_read(0x0004, 0x2, 0x2)
    case.stripe(0, 0, 3, 1, 0)
    case.stripe(1, 4, 3, 1, 0)
    case.access_parity(odd=True)

    # reset while an access is in flight, with a page and programs in flight
    case.ring_read(0x0100, 0x2B, 0xFF, mode=RING_BACKGROUND, either=True)
    case.reset("ring", length=12, ring_busy=True, victims=1, control=0x2B)
    case.stripe(2, 0, 3, 1, 1)
    case.ring_read(0x0004, 0, 0x3)
    case.ring_read(0x0100, 0x2B, 0xFF)
    case.ring_write(0x0100, 0x2C)
    case.stripe(3, 4, 3, 1, 1)

    # reset between accesses, after an even number
    case.access_parity(odd=False)
    case.reset("ring", length=9, victims=1, control=0x2C)
    case.stripe(0, 0, 3, 1, 2)
    case.ring_read(0x0004, 0, 0x3)
    case.ring_read(0x0100, 0x2C, 0xFF)
    case.stripe(1, 4, 3, 1, 2, lower=False)
    case.stripe(2, 0, 3, 1, 3, lower=False)
    case.wait(WAIT_QUIET)
    case.check_register(0x0100, 0x2C, 0xFF)
