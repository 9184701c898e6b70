from make_cases import *

REISSUE_LATENCY = 66000


# passing pages on die 5 up to a given age, in groups of up to four with their parity pages in
# groups of their own on die 6, so that no group tag comes back while a page of it waits for its
# map update
def fill(case, target, state):
    while case.allocations < target:
        size = min(4, (target - case.allocations) // 2)
        tag = state["tag"]
        state["tag"] = (tag + 2) % 52
        for member in range(size):
            number = state["count"]
            state["count"] += 1
            case.stripe(1 + number % 3, 5, 1, 50 + number // 200, number % 200, lower=False,
                        parity_lower=False, tag=tag, parity_tag=tag + 1, group_size=size - 1)


def build(case):
    case.knob(KNOB_SEED, 161)
    case.knob(6, 300)
    case.knob(KNOB_WATCHDOG, 150000)
    case.init_retire([3, 4], blocks=(40,))
    state = {"tag": 0, "count": 0}

    # a lower page at age 0 on die 3, exposed when it passes; its pairing page at age 18 fails
    # together with its group partner, so the lower page is lost, and its rebuild ends on rb_error,
    # which takes it out of the table
    case.latency(3, 1500)
    lower = case.stripe(0, 3, 1, 40, 0, lower=True, parity_lower=False, tag=60, parity_tag=61)
    case.read_error(lower.parity.ppa)
    fill(case, 18, state)
    pairing = case.stripe(0, 3, 1, 40, 1, lower=False, parity_lower=False, tag=62, parity_tag=59)
    case.stripe(3, 3, 1, 40, 2, lower=False, parity_lower=False, partners={0: pairing.members[0]},
                parity_tag=58)
    case.fail(pairing.members[0].ppa)

    # the reissued pairing page passes only after the table has wrapped and a new lower page sits in
    # entry 0 and is exposed; its release must leave that page exposed at the head
    case.latency(3, REISSUE_LATENCY)
    fill(case, 256, state)
    case.stripe(0, 7, 1, 41, 0, lower=True, parity_lower=False, tag=54, parity_tag=55)
    case.wait(WAIT_QUIET)
    case.ring_read(0x0114, case.allocations - 256, 0x1FF)

    # its own pairing page then frees it
    case.latency(3, 300)
    case.stripe(1, 7, 1, 41, 1, lower=False, parity_lower=False, tag=56, parity_tag=57)
    case.wait(WAIT_QUIET)
