from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 31)
    case.init_retire([0, 1, 2, 4, 5], blocks=(5, 7, 9, 12))
    case.knob(6, 400)

    # reissue of a group whose other member had passed
    first = case.stripe(0, 0, 3, 5, 2, lower=False)
    second = case.stripe(1, 0, 3, 5, 3, lower=False, group_with=first)
    case.fail(second.members[0].ppa)

    # a lower page that has passed but is still held is disturbed by its pairing page's failure and
    # fails its own group, whose other page is allocated only after that
    lower = case.stripe(2, 4, 1, 5, 0, parity_lower=False)
    upper = case.stripe(3, 4, 1, 5, 1)
    case.fail(upper.members[0].ppa)
    case.stripe(0, 4, 1, 5, 2, lower=False, partners={0: lower.members[0]}, gap=600, phase=1)

    # rebuild of a data page that waits for its stripe's parity page to pass
    case.latency(6, 3000)
    lower = case.stripe(2, 4, 2, 7, 0)
    upper = case.stripe(3, 4, 2, 7, 1)
    case.fail(upper.members[1].ppa)
    case.wait(WAIT_QUIET)
    case.latency(6, 400)

    # a failing parity page disturbs the parity page it pairs with, which is rebuilt and exposed
    # again; the failing page's own rebuild is then abandoned on rb_error, which must end that
    # exposure
    case.stripe(0, 1, 3, 9, 0)
    pairing = case.stripe(1, 1, 3, 9, 1)
    case.fail(pairing.parity.ppa)
    case.read_error(pairing.members[2].ppa)
    case.wait(WAIT_QUIET)
    case.ring_read(0x0114, 0, 0x1FF)

    # the same with channel 4 answering after 3,000 cycles, so that the pairing parity page's rebuild
    # is abandoned while the lower parity page's rebuilt program still waits for its status; the
    # pairing page has then left the table, and the lower page must be freed when that program passes
    case.latency(4, 3000)
    case.stripe(0, 1, 3, 11, 0)
    pairing = case.stripe(1, 1, 3, 11, 1)
    case.fail(pairing.parity.ppa)
    case.read_error(pairing.members[0].ppa)
    case.wait(WAIT_QUIET)
    case.ring_read(0x0114, 0, 0x1FF)
    case.latency(4, 400)

    # the same with a lower data page that has never been released: it has passed but its group waits
    # for a later page, the failing parity page that pairs with it fails that group, and its own
    # rebuild is abandoned on rb_error; the lower page is reissued and must be freed, not exposed,
    # when its group passes
    held = case.stripe(2, 5, 1, 14, 0, parity_lower=False)
    pairing = case.stripe(3, 4, 1, 14, 1, lower=False)
    case.fail(pairing.parity.ppa)
    case.read_error(pairing.members[0].ppa)
    case.stripe(0, 5, 1, 14, 2, lower=False, partners={0: held.members[0]}, gap=600, phase=1)
    case.wait(WAIT_QUIET)
    case.ring_read(0x0114, 0, 0x1FF)

    # die 2 block 12 is retired at offset 1, then a rebuild reads its offset 2 in place
    case.stripe(2, 2, 2, 12, 0)
    retiring = case.stripe(3, 2, 2, 12, 1)
    case.fail(retiring.members[0].ppa)
    case.wait(WAIT_QUIET)
    case.stripe(0, 1, 2, 12, 2)
    later = case.stripe(1, 1, 2, 12, 3)
    case.fail(later.members[0].ppa)
    case.wait(WAIT_QUIET)

    # every group tag once on a parity page that fails alone in its group, so that its walk reissues
    # nothing and the tag is free again after it, and the rebuild ends on rb_error; the stripes use
    # slots 1 to 3, which leaves bank 0 free for the rebuilds
    case.init_retire([3, 6], blocks=(20, 21))
    case.mark(1)
    for number in range(64):
        stripe = case.stripe(1 + number % 3, 7, 1, 20, number, lower=False, tag=2 * (number // 2),
                             group_size=1, parity_tag=(number + 32) % 64, parity_group_size=0,
                             phase=1)
        case.fail(stripe.parity.ppa)
        case.read_error(stripe.members[0].ppa)
    case.wait(WAIT_QUIET)

    # every tag again on two data pages, of which the later fails, so that each walk reissues two;
    # the tags start at 35 so that none comes back to die 0 within 64 allocations of its parity walk,
    # and the parity groups take odd tags that no data group holds at the time
    case.mark(2)

    # statuses return 10 cycles after their commands here, so a reissued page passes while the walk
    # of its group is still going, which must not let the group complete before the walk ends
    case.knob(6, 10)
    parity_tags = [1, 9, 15, 23, 29, 37, 43, 49, 57, 3]
    for pair in range(10):
        width = 7 if pair < 9 else 1
        case.next_group = 7 * ((pair + 5) % 9) if pair < 9 else 63
        first = case.stripe((2 * pair) % 4, 0, width, 21, 2 * pair, lower=False,
                            parity_tag=parity_tags[pair], phase=2)
        second = case.stripe((2 * pair + 1) % 4, 0, width, 21, 2 * pair + 1, lower=False,
                             group_with=first, phase=2)
        for page in second.members:
            case.fail(page.ppa)
    case.wait(WAIT_QUIET)
