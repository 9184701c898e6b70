from make_cases import *

RACE_SPACING = (275, 262)


def build(case):
    case.knob(KNOB_SEED, 121)
    case.init_retire([0, 2], blocks=(10, 12))
    case.knob(6, 300)

    # an exposed head, then WINDOW_DEPTH + 2 younger pages released into the window, which fills;
    # the head's pairing page fails after them, and the head's rebuild waits for its parity page
    # (held on channel 1), so the head's redirected update must pass the compare while the window is
    # full; the younger page that takes window entry WINDOW_DEPTH - 4 carries the head's LPN, so the
    # update meets it there and is dropped
    case.knob(KNOB_HOLD_CHANNELS, 0x02)
    last = WINDOW_DEPTH + 1
    exposed_offset = 2 * ((WINDOW_DEPTH + 3) // 2)
    start = case.allocations
    head = case.stripe(0, 0, 1, 10, 0, parity_lower=False)
    younger = []
    for number in range(last + 1):
        pair = number // 2
        lpns = [head.members[0].lpn] if number == WINDOW_DEPTH - 4 else None
        offset = exposed_offset if number == last else number
        if number == last:
            exposed_age = case.allocations

        # pages go in groups of two, and an odd depth leaves the last one alone in its group
        size = 1 if number ^ 1 <= last else 0
        stripe = case.stripe(number % 4, 2 + pair % 4, 1, 11, offset, lpns=lpns, lower=number == last,
                             parity_lower=False, tag=8 + 2 * pair, parity_tag=9 + 2 * pair, group_size=size)
        younger.append(stripe)
    case.next_group = 12 + 2 * (last // 2)
    upper = case.stripe(1, 0, 1, 10, 1, phase=1)
    case.fail(upper.members[0].ppa)
    case.wait(WAIT_CYCLES, 2000)
    case.ring_read(0x0114, (WINDOW_DEPTH << 16) | (case.allocations - start), 0x3F01FF)
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.wait(WAIT_QUIET)

    # the last younger page is a lower page released once the window drains, so it is exposed until
    # its pairing page is released
    case.ring_read(0x0114, case.allocations - exposed_age, 0x1FF)

    # a lower page disturbed while its normal update still waits for the compare, behind two
    # updates that fill the map port under map_ready held low, sends that update before its
    # redirected update; the first of the two is the pairing page of the last younger page
    case.knob(KNOB_MAP_STALL, 256)
    case.stripe(1, younger[-1].die0, 1, 11, exposed_offset + 1)
    case.stripe(0, 6, 1, 13, 0, lower=False)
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

    # a lower page at table entry 68 that is released before its pairing page is allocated, so it
    # stays exposed and holds the head until that page is released
    case.knob(6, 300)

    # single pages up to that entry, and one stripe of two for an odd gap
    gap = (68 - case.allocations) % 256
    filler = 0
    while gap:
        width = 2 if gap % 2 else 1
        case.stripe(filler % 4, filler % 8, width, 15, filler, lower=False, parity_lower=False)
        gap = (gap - width - 1) % 256
        filler += 1

    exposed_age = case.allocations
    exposed = case.stripe(0, 1, 1, 16, 0, lower=True, parity_lower=False)
    case.wait(WAIT_QUIET)
    case.ring_read(0x0114, case.allocations - exposed_age, 0x1FF)

    case.stripe(1, exposed.die0, 1, 16, 1)
    case.wait(WAIT_QUIET)
    case.ring_read(0x0114, 0, 0x1FF)

    # the pairing page of a lower page fails as the lower page's group completes: the statuses of the
    # lower page, the pairing page and the lower page's group partner return a set number of cycles
    # apart, so that the partner's pass and the walker's disturbance of the lower page meet within a
    # few cycles; the lower page must still be rebuilt, and no page of its group may be left failed;
    # the spacings follow the walker's latency and were found by simulation, the first so that the
    # disturbance meets the group's release broadcast, the second so that it meets the end of the lower
    # page's release
    for block, spacing in ((17, RACE_SPACING[0]), (18, RACE_SPACING[1])):
        case.knob(KNOB_HOLD_CHANNELS, 0x04)
        lower = case.stripe(0, 2, 1, block, 0, parity_lower=False)
        upper = case.stripe(1, 2, 1, block, 1)
        case.fail(upper.members[0].ppa)
        case.stripe(2, 2, 1, block, 2, lower=False, partners={0: lower.members[0]})
        case.knob(KNOB_STATUS_SPACING, spacing)
        case.knob(KNOB_HOLD_CHANNELS, 0)
        case.wait(WAIT_QUIET)
        case.knob(KNOB_STATUS_SPACING, 8)
