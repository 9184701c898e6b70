from make_cases import *

PAIRING_HOLD = 20000


# passing pages on die 3, in groups of up to four with their parity pages on die 4, and one stripe
# of two first when an odd count is left
def fill(case, target, state):
    if (target - case.allocations) % 2:
        case.stripe(2, 3, 2, 60, 0, lower=False, parity_lower=False)
    while case.allocations < target:
        size = min(4, (target - case.allocations) // 2)
        tag = state["tag"]
        state["tag"] = (tag + 2) % 48
        for member in range(size):
            number = state["count"]
            state["count"] += 1
            case.stripe(2 + number % 2, 3, 1, 50 + number // 200, number % 200, lower=False,
                        parity_lower=False, tag=tag, parity_tag=tag + 1, group_size=size - 1)


# lower pages L (die 0) and X (die 1) of a stripe of two and their pairing pages U and V; U shares
# L's group and fails, and V fails about 20,000 cycles later, after the walk of L's group has found
# no spare block
def lower_pair(case, block, phase, state, lower_age=None, between=None):
    if lower_age is not None:
        fill(case, lower_age, state)
    lower = case.stripe(0, 0, 2, block, 0, parity_lower=False, phase=phase)
    if between is not None:
        fill(case, between, state)
    case.latency(1, PAIRING_HOLD)
    upper = case.stripe(1, 0, 2, block, 1, lower=False, parity_lower=False,
                        partners={0: lower.members[0]}, phase=phase)
    upper.members[1].phase = phase + 1
    case.fail(upper.members[0].ppa)
    case.fail(upper.members[1].ppa)
    case.latency(1, 300)
    case.wait(WAIT_QUIET)


def build(case):
    case.knob(KNOB_SEED, 233)
    case.knob(6, 300)
    case.init_retire([0], spares_per_die=0, blocks=(30, 31))
    case.init_retire([1, 2], blocks=(30, 31))
    state = {"tag": 0, "count": 0}

    # the steps take tags from 48 up and the fillers below 48, so that the tag of a group whose walk
    # found no spare block never comes back while that walk may still run
    case.next_group = 48

    # block 30, L at index 0 and U at index 3
    lower_pair(case, 30, 0, state)

    # block 31, L at index 248 and U at index 0 after the wrap
    case.next_group = 56
    lower_pair(case, 31, 2, state, lower_age=248, between=256)
