from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 51)
    case.init_retire([2], blocks=(24,))
    case.knob(6, 300)

    # the younger update passes the compare first and waits on map_ready
    shared = case.lpn()
    case.knob(KNOB_HOLD_CHANNELS, 0x03)
    case.stripe(0, 1, 1, 2, 0, lpns=[shared], lower=False)
    case.stripe(1, 0, 1, 3, 0, lpns=[shared], lower=False)
    case.wait(WAIT_CYCLES, 400)
    case.knob(KNOB_MAP_STALL, 256)
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.wait(WAIT_CYCLES, 200)
    case.knob(KNOB_MAP_STALL, 0)
    case.wait(WAIT_QUIET)

    # the older page's group completes only after the younger page is released
    shared = case.lpn()
    case.latency(0, 3000)
    case.knob(KNOB_MAP_STALL, 160)
    older = case.stripe(2, 0, 2, 4, 0, lpns=[shared, case.lpn()], lower=False, pins={0: KIND_STALE})
    case.stripe(3, 1, 1, 5, 1, lpns=[shared], lower=False)
    case.stripe(0, 0, 1, 6, 1, lower=False, partners={0: older.members[0]})
    case.wait(WAIT_QUIET)
    case.latency(0, 300)

    # overwrite-heavy traffic
    pool = [case.lpn() for _ in range(5)]
    for channel in range(8):
        case.latency(channel, 200 + 173 * ((channel * 5) % 8))
    case.knob(KNOB_MAP_STALL, 120)
    for number in range(8):
        die0 = (3 * number) % 8
        lpns = [pool[(number * 3 + m) % 5] for m in range(3)]
        case.stripe(number % 4, die0, 3, 8 + number, 0, lpns=lpns, lower=False)
    case.wait(WAIT_QUIET)

    # a redirected update superseded by a younger release is dropped
    shared = case.lpn()
    for channel in range(8):
        case.latency(channel, 300)
    case.latency(2, 3000)
    case.stripe(1, 2, 1, 24, 0, lpns=[shared], redirect={0: False})
    upper = case.stripe(2, 2, 1, 24, 1)
    case.fail(upper.members[0].ppa)
    case.stripe(3, 5, 1, 25, 0, lpns=[shared], lower=False)
    case.wait(WAIT_QUIET)
