from make_cases import *

RESET_DELAY = 200


def build(case):
    case.knob(KNOB_SEED, 241)
    case.knob(6, 300)
    case.init_retire([4, 5, 6], blocks=(12, 14, 15))

    # A, the first page of a two-page group on dies 5 and 6, fails while the status of the group's
    # second page is held on channel 6 (A's status comes 3,000 cycles after its command, once
    # the reset waits for it), so the group waits in the walker's failure queue; a core
    # reset lands 200 cycles after A's status, before the group is walked
    case.knob(KNOB_HOLD_CHANNELS, 0x40)
    case.latency(5, 3000)
    group = case.stripe(0, 5, 2, 12, 0, lower=False, parity_lower=False, tag=40, parity_tag=41,
                        group_size=1, parity_group_size=0)
    case.fail(group.members[0].ppa)
    case.reset("core", length=260, after_failure=RESET_DELAY)
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.latency(5, 300)

    # after the reset the queue must be empty: four passing pages, then F on die 4 fails, and its
    # walk must reissue it to die 4's first spare block
    case.stripe(1, 0, 3, 14, 0, lower=False, parity_lower=False)
    failing = case.stripe(2, 4, 1, 14, 0, lower=False, parity_lower=False)
    case.fail(failing.members[0].ppa)
    case.wait(WAIT_QUIET)

    # a second failure on die 4, in block 15, walked from the queue's next entry, which takes die
    # 4's second spare block
    case.stripe(3, 0, 3, 15, 0, lower=False, parity_lower=False)
    again = case.stripe(0, 4, 1, 15, 0, lower=False, parity_lower=False)
    case.fail(again.members[0].ppa)
    case.wait(WAIT_QUIET)
