from make_cases import *

MAP_HOLD = 40000


def build(case):
    case.knob(KNOB_SEED, 201)
    case.knob(6, 300)
    case.init_retire([2, 7], blocks=(23,))

    # a stripe of six lower pages on dies 2 to 7, whose first page passes at once and has its update
    # taken before map_ready is held low, so the releases of the others wait behind the map port
    case.latency(2, 20)
    lower = case.stripe(0, 2, 6, 23, 0, parity_lower=False, emit=False)
    case.emit(lower.members[:1])
    case.knob(KNOB_MAP_STALL, 256)
    case.latency(2, 300)
    case.emit(lower.members[1:])

    # the pairing page on die 7 fails while its lower page still waits for its release, and the one
    # on die 2 fails later and loses the first page, whose rebuild must not take the other lower page
    # as a surviving member
    case.latency(7, 1000)
    case.latency(2, 9000)
    upper = case.stripe(0, 2, 6, 23, 1, lower=False, parity_lower=False)
    case.fail(upper.members[5].ppa)
    case.fail(upper.members[0].ppa)
    case.latency(7, 300)
    case.latency(2, 300)

    case.wait(WAIT_CYCLES, MAP_HOLD - 6000)
    case.knob(KNOB_MAP_STALL, 0)
    case.wait(WAIT_QUIET)
