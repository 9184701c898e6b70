from make_cases import *


# passing one-page stripes on slots 1 and 2, the data pages on die 2 and the parity pages on die 3,
# each in groups of four, so that a tag comes back only some 220 allocations after it was last given
def fill(case, target, state):
    while case.allocations < target:
        size = min(4, (target - case.allocations) // 2)
        tag = state["tag"]
        state["tag"] = (tag + 2) % 56
        for member in range(size):
            number = state["count"]
            state["count"] += 1
            case.stripe(1 + number % 2, 2, 1, 50 + number // 200, number % 200, lower=False,
                        parity_lower=False, tag=tag, parity_tag=tag + 1, group_size=size - 1)


def build(case):
    case.knob(KNOB_SEED, 231)
    case.knob(6, 300)
    case.knob(KNOB_WATCHDOG, 200000)
    case.init_retire([0, 6], blocks=(4, 5, 7, 8))
    state = {"tag": 0, "count": 0}

    # X, a lower page on die 0, is exposed and holds the head, and its pairing page P comes 150
    # allocations later and its status is held
    case.stripe(0, 0, 1, 4, 0, lower=True, parity_lower=False, tag=57, parity_tag=58)
    fill(case, 150, state)
    case.knob(KNOB_HOLD_CHANNELS, 0x01)
    pairing = case.stripe(0, 0, 1, 4, 1, lower=False, parity_lower=False, tag=59, parity_tag=60)
    case.fail(pairing.members[0].ppa)

    # G0, the first page of a two-page group on die 6, fails about 400 cycles before P, so P's group
    # waits behind G in the queue while G waits for its second page
    fill(case, 216, state)
    case.latency(6, 100)
    first = case.stripe(3, 6, 1, 7, 0, lower=False, parity_lower=False, tag=61, parity_tag=62,
                        group_size=1, parity_group_size=0)
    case.fail(first.members[0].ppa)
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.latency(6, 300)

    # G1 comes after enough pages to fill the table from X, so it can be allocated only after P's
    # walk and X's rebuild have let the head move on
    fill(case, 250, state)
    case.stripe(3, 6, 1, 7, 1, lower=False, parity_lower=False, partners={0: first.members[0]},
                parity_tag=63)
    case.wait(WAIT_QUIET)

    # the same from age 258 in blocks 5 and 8, with the pairing page's status held until the ingress
    # has stalled on the full table, so that the rebuild runs while the table is full from X
    fill(case, 258, state)
    case.stripe(0, 0, 1, 5, 0, lower=True, parity_lower=False, tag=57, parity_tag=58)
    fill(case, 408, state)
    case.knob(KNOB_HOLD_CHANNELS, 0x01)
    pairing = case.stripe(0, 0, 1, 5, 1, lower=False, parity_lower=False, tag=59, parity_tag=60)
    case.fail(pairing.members[0].ppa)
    case.knob(KNOB_RELEASE_ON_STALL, 2000)
    case.knob(KNOB_PIN_AGE, 258 + 1)
    fill(case, 474, state)
    case.latency(6, 100)
    first = case.stripe(3, 6, 1, 8, 0, lower=False, parity_lower=False, tag=61, parity_tag=62,
                        group_size=1, parity_group_size=0)
    case.fail(first.members[0].ppa)
    case.latency(6, 300)
    fill(case, 508, state)
    case.stripe(3, 6, 1, 8, 1, lower=False, parity_lower=False, partners={0: first.members[0]},
                parity_tag=63)
    case.wait(WAIT_QUIET)
