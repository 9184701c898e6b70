from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 121)
    case.init_retire([0, 2], blocks=(10, 12))
    case.knob(6, 300)

    # an exposed head, then 34 younger pages released into the window, which fills; the head's
    # pairing page, 70 allocations after it, fails, and the head's rebuild waits for its parity page
    # (held on channel 1), so the head's redirected update must leave while the window is full
    case.knob(KNOB_HOLD_CHANNELS, 0x02)
    start = case.allocations
    case.stripe(0, 0, 1, 10, 0, parity_lower=False)
    for number in range(34):
        pair = number // 2
        case.stripe(number % 4, 2 + pair % 4, 1, 11, number, lower=False, tag=8 + 2 * pair,
                    parity_tag=9 + 2 * pair, group_size=1)
    case.next_group = 44
    upper = case.stripe(1, 0, 1, 10, 1)
    case.fail(upper.members[0].ppa)
    case.wait(WAIT_CYCLES, 2000)
    case.ring_read(0x0114, (32 << 16) | (case.allocations - start), 0x3F01FF)
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.wait(WAIT_QUIET)

    # a lower page disturbed while its normal update waits behind map_ready sends it before its
    # redirected update
    case.knob(KNOB_MAP_STALL, 256)
    case.stripe(2, 2, 1, 12, 0, parity_lower=False)
    upper = case.stripe(3, 2, 1, 12, 1)
    case.fail(upper.members[0].ppa)
    case.wait(WAIT_CYCLES, 4500)
    case.knob(KNOB_MAP_STALL, 0)
    case.wait(WAIT_QUIET)

    # seven pages released youngest first under map_ready held low; the oldest still waits for the
    # compare, so it holds the head, and the waiting updates leave oldest first
    case.knob(KNOB_MAP_STALL, 256)
    start = case.allocations
    for number in range(7):
        case.latency(number, 300 + 600 * (6 - number))
        case.stripe(number % 4, number, 1, 14, number, lower=False)
    case.wait(WAIT_CYCLES, 4200)
    case.ring_read(0x0114, case.allocations - start, 0x1FF)
    case.knob(KNOB_MAP_ORDER, 4)
    case.knob(KNOB_MAP_STALL, 0)
    case.wait(WAIT_QUIET)
    case.knob(KNOB_MAP_ORDER, 0)
