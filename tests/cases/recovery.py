from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 31)
    case.init_retire([0, 1, 2, 4, 5], blocks=(5, 7, 9, 12))
    case.knob(6, 400)

    # reissue of a group whose other member had passed
    first = case.stripe(0, 0, 3, 5, 2, lower=False)
    second = case.stripe(1, 0, 3, 5, 3, lower=False, group_with=first)
    case.fail(second.members[0].ppa)

    # rebuild of a data page that waits for its stripe's parity page to pass
    case.latency(6, 3000)
    lower = case.stripe(2, 4, 2, 7, 0)
    upper = case.stripe(3, 4, 2, 7, 1)
    case.fail(upper.members[1].ppa)
    case.wait(WAIT_QUIET)
    case.latency(6, 400)

    # rebuild of a failing parity page and of the parity page it disturbs
    case.stripe(0, 1, 3, 9, 0)
    pairing = case.stripe(1, 1, 3, 9, 1)
    case.fail(pairing.parity.ppa)
    case.wait(WAIT_QUIET)

    # die 2 block 12 is retired at offset 1, then a rebuild reads its offset 2 in place
    case.stripe(2, 2, 2, 12, 0)
    retiring = case.stripe(3, 2, 2, 12, 1)
    case.fail(retiring.members[0].ppa)
    case.wait(WAIT_QUIET)
    case.stripe(0, 1, 2, 12, 2)
    later = case.stripe(1, 1, 2, 12, 3)
    case.fail(later.members[0].ppa)
    case.wait(WAIT_QUIET)
