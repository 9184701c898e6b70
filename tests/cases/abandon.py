from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 91)
    case.knob(6, 300)
    case.knob(KNOB_WATCHDOG, 100000)

    # a lower page whose pairing page never comes, three stripes that pass, and a lower page whose
    # pairing page is held
    case.stripe(0, 4, 1, 30, 0, parity_lower=False)
    for number in range(3):
        case.stripe(1 + number, 2, 1, 32, number, lower=False, parity_lower=False)
    case.stripe(1, 6, 1, 31, 0, parity_lower=False)
    case.wait(WAIT_QUIET)
    case.knob(KNOB_HOLD_CHANNELS, 0x41)
    case.stripe(2, 6, 1, 31, 1, parity_lower=False, tag=63, parity_tag=0, group_size=1)
    case.stripe(3, 6, 1, 31, 3, lower=False, parity_lower=False, tag=63, parity_tag=0, group_size=1)
    case.knob(KNOB_RELEASE_ON_STALL, 3000)

    # the second lower page, at age 8, then heads the table; no allocation may reach its entry, and
    # OCCUPANCY counts every entry from it to the next age while the ingress is stalled
    case.knob(KNOB_PIN_AGE, 8 + 1)

    # fill the table with pages whose data statuses are held, until the full-table rule frees the
    # first head and the second head stalls the ingress; the stall releases the held channels,
    # and groups of four pages keep the held group tags under 64
    for number in range(128):
        if number == 118:
            wide_pair(case)
        group = number // 4
        case.stripe(number % 4, 0, 1, 40 + number // 256, number % 256, lower=False,
                    tag=(1 + 2 * group) % 64, parity_tag=(2 + 2 * group) % 64, group_size=3)
    case.wait(WAIT_QUIET)
    case.check_register(0x0104, 0x01, 0x7F)


# two stripes of width 7 right after the first head is freed, with 14 entries left; the second may
# open only if the first's six remaining entries are not counted as reserved, so it must wait after
# two pages of the first, and the ingress stalls at a span of 244
def wide_pair(case):
    first = case.stripe(2, 0, 7, 42, 0, lower=False, parity_tag=16, emit=False)
    second = case.stripe(3, 0, 7, 42, 1, lower=False, group_with=first, emit=False)

    # even tags, whose parity groups were released long before
    for member in range(7):
        first.members[member].group = 2 + 2 * member
        second.members[member].group = 2 + 2 * member

    order = first.members[:2]
    for member in range(7):
        order.append(second.members[member])
        if member + 2 < 7:
            order.append(first.members[member + 2])
    case.emit(order)
