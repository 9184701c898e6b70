from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 141)
    case.knob(6, 300)

    # five pages on dies 5 to 1 with two passing pages between each pair, so that the fourth and
    # fifth lie 18 and 24 entries from the first; their channels are held
    case.knob(KNOB_HOLD_CHANNELS, 0x7E)
    for number in range(5):
        case.stripe(number % 4, 5 - number, 1, 20, number, lower=False, parity_lower=False)
        if number < 4:
            for filler in range(2):
                case.stripe((number + 1 + filler) % 4, 7, 1, 21, 2 * number + filler, lower=False,
                            parity_lower=False)
    case.wait(WAIT_CYCLES, 1500)

    # the two youngest complete first, and ten cycles later the three older ones, while the search
    # started by the first two is still on its way towards them; map_ready is held low, so every
    # update waits and must leave oldest page first
    case.knob(KNOB_MAP_STALL, 256)
    case.wait(WAIT_CYCLES, 20)
    case.knob(KNOB_HOLD_CHANNELS, 0x78)
    case.wait(WAIT_CYCLES, 10)
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.wait(WAIT_CYCLES, 1000)
    case.knob(KNOB_MAP_ORDER, 1)
    case.knob(KNOB_MAP_STALL, 0)
    case.wait(WAIT_QUIET)
    case.knob(KNOB_MAP_ORDER, 0)
