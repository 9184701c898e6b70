from make_cases import *

PAIRING_HOLD = 20000


def build(case):
    case.knob(KNOB_SEED, 229)
    case.knob(6, 300)
    case.init_retire([0], spares_per_die=0, blocks=(29,))
    case.init_retire([1, 2], blocks=(29,))

    # K on die 0 and the lower page X on die 1 share a stripe in block 29
    lower = case.stripe(0, 0, 2, 29, 0, parity_lower=False)
    keeper = lower.members[0]
    keeper.lower = False

    # F joins K's group on die 0 and fails after K has passed, so the walk finds no spare block and
    # releases both with stale updates; K's own program passed and nothing disturbed it
    case.latency(1, PAIRING_HOLD)
    upper = case.stripe(1, 0, 2, 29, 1, lower=False, parity_lower=False, partners={0: keeper})
    upper.members[1].phase = 1
    case.fail(upper.members[0].ppa)
    case.latency(1, 300)

    # X's pairing page fails about 20,000 cycles later, which loses X, and its rebuild must read K
    case.fail(upper.members[1].ppa)
    case.wait(WAIT_QUIET)
