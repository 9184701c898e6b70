from make_cases import *

PAIRING_HOLD = 20000
OTHER_HOLD = 2000


def build(case):
    case.knob(KNOB_SEED, 227)
    case.knob(6, 300)
    case.init_retire([0], spares_per_die=0, blocks=(28,))
    case.init_retire([1, 7], blocks=(28,))

    # X on die 7 and L on die 0, both lower pages of a stripe of two in block 28
    lower = case.stripe(0, 7, 2, 28, 0, parity_lower=False)

    # P, the pairing page of L, fails in a group of its own while L has passed and is still held by
    # its group, so P's walk fails that group; X's pairing page is held on channel 7
    case.latency(7, PAIRING_HOLD)
    upper = case.stripe(1, 7, 2, 28, 1, lower=False, parity_lower=False)
    upper.members[0].phase = 2
    case.fail(upper.members[1].ppa)
    case.latency(7, 300)

    # the other page of L's group follows P on channel 0 and its status is held, so that L is still
    # held when P's walk disturbs it, whether or not that walk waits for the egress
    case.latency(0, OTHER_HOLD)
    case.stripe(2, 0, 1, 28, 2, lower=False, parity_lower=False, partners={0: lower.members[1]},
                phase=1)
    case.latency(0, 300)

    # X's pairing page fails about 20,000 cycles later, which loses X, and its rebuild must count L
    # as lost
    case.fail(upper.members[0].ppa)
    case.wait(WAIT_QUIET)
