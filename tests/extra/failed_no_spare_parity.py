from make_cases import *

PARITY_HOLD = 20000


def build(case):
    case.knob(KNOB_SEED, 223)
    case.knob(6, 300)
    case.init_retire([0], spares_per_die=0, blocks=(27,))
    case.init_retire([1, 2], blocks=(27,))

    # two stripes of two in block 27, each die's pages in one group, so offset 1 pairs with offset 0
    # in the same group; the page on die 0 at offset 1 fails and its walk finds no spare block
    lower = case.stripe(0, 0, 2, 27, 0)
    case.latency(2, PARITY_HOLD)
    upper = case.stripe(1, 0, 2, 27, 1, group_with=lower)
    case.fail(upper.members[0].ppa)

    # the parity group fails through its later page, and the rebuild of that page must not take the
    # failed page on die 0 as a surviving member
    upper.parity.phase = 1
    case.fail(upper.parity.ppa)
    case.latency(2, 300)
    case.wait(WAIT_QUIET)
