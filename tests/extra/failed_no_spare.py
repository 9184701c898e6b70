from make_cases import *

PAIRING_HOLD = 20000


def build(case):
    case.knob(KNOB_SEED, 221)
    case.knob(6, 200)
    case.init_retire([0], spares_per_die=0, blocks=(24,))
    case.init_retire([1, 2], blocks=(24,))

    # A on die 0 fails at once, and its walk finds no spare block, so A leaves with a stale update
    lower = case.stripe(0, 0, 2, 24, 0, parity_lower=False)
    case.fail(lower.members[0].ppa)

    # X's pairing page fails long after, which loses X, and its rebuild must not take A as a
    # surviving member
    case.latency(0, 2000)
    case.latency(1, PAIRING_HOLD)
    upper = case.stripe(1, 0, 2, 24, 1, lower=False, parity_lower=False)
    upper.members[1].phase = 1
    case.fail(upper.members[1].ppa)
    case.latency(1, 300)
    case.latency(0, 300)
    case.wait(WAIT_QUIET)
