import pytest

from check_trace import Checker, main, parse
from l1d_model import (
    CAUSE_FAULT, CAUSE_TLB_MISS, L1dModel, ModelError, OP_FILL, OP_INVALIDATE_ASID,
    OP_INVALIDATE_VPN, TLB_ENTRIES, Tlb,
)

READ_WRITE = 3


def filled(*mappings):
    model = L1dModel()
    for vpn, ppn in mappings:
        model.tlb_operation(OP_FILL, vpn, 0, False, ppn, READ_WRITE)
    return model


# MODEL
def test_store_then_load_sizes_and_sign():
    model = filled((0x10, 0x2))
    model.store(0x10008, 0xFF, 0x8877665544332211)
    assert model.load_value(0x1000F, 0, True)[1] == 0xFFFFFFFFFFFFFF88
    assert model.load_value(0x1000F, 0, False)[1] == 0x88
    assert model.load_value(0x1000A, 1, False)[1] == 0x4433
    assert model.load_value(0x10008, 3, False) == (0x2008, 0x8877665544332211)


def test_byte_enables_keep_other_bytes():
    model = filled((0x10, 0x2))
    model.store(0x10000, 0xFF, 0)
    model.store(0x10005, 0x0A, 0xAABBCCDDEEFF1122)
    assert model.load_value(0x10000, 3, False)[1] == 0x00000000EE001100


def test_misaligned_load_faults_and_missing_entry_misses():
    model = filled((0x10, 0x2))
    assert model.load_outcome(0x10002, 2) == {CAUSE_FAULT}
    assert model.load_outcome(0x20000, 0) == {CAUSE_TLB_MISS}
    assert model.load_outcome(0x10004, 2) is None


def test_store_without_write_permission_or_bytes_faults():
    model = L1dModel()
    model.tlb_operation(OP_FILL, 0x10, 0, False, 0x2, 1)
    assert model.store_outcome(0x10000, 0xFF) == {CAUSE_FAULT}
    assert filled((0x10, 0x2)).store_outcome(0x10000, 0) == {CAUSE_FAULT}


def test_fill_clears_same_vpn_and_same_ppn():
    model = filled((0x10, 0x2), (0x11, 0x3))
    model.tlb_operation(OP_FILL, 0x10, 0, False, 0x3, READ_WRITE)
    assert model.translate(0x11000).entry is None
    assert model.translate(0x10000).entry.ppn == 0x3
    assert sum(e is not None for e in model.tlb.entries) == 1


def test_global_entry_matches_every_asid_and_survives_asid_invalidate():
    model = L1dModel()
    model.tlb_operation(OP_FILL, 0x10, 5, True, 0x2, READ_WRITE)
    model.tlb_operation(OP_FILL, 0x11, 5, False, 0x3, READ_WRITE)
    model.set_asid(7)
    assert model.translate(0x10000).hit and not model.translate(0x11000).hit
    model.tlb_operation(OP_INVALIDATE_ASID, 0, 5, False, 0, 0)
    model.set_asid(5)
    assert model.translate(0x10000).hit and not model.translate(0x11000).hit
    model.tlb_operation(OP_INVALIDATE_VPN, 0x10, 9, False, 0, 0)
    assert not model.translate(0x10000).hit


def test_thirty_third_fill_replaces_round_robin():
    tlb = Tlb()
    for n in range(TLB_ENTRIES + 1):
        tlb.operate(OP_FILL, n, 0, False, n, READ_WRITE)
    assert not tlb.lookup(0, 0).hit and tlb.lookup(TLB_ENTRIES, 0).hit
    assert tlb.replaced_by_capacity


def test_two_matching_entries_are_a_model_error():
    tlb = Tlb()
    tlb.operate(OP_FILL, 0x10, 0, False, 0x2, READ_WRITE)
    tlb.entries[5] = tlb.entries[0]
    with pytest.raises(ModelError):
        tlb.lookup(0x10, 0)


# TRACE CHECKER
GOOD = """\
sim: reset done
TRACE 10 ASID asid=0x1
TRACE 11 TLBF op=0 vpn=0x10 asid=0x1 global=0 ppn=0x2 attr=0x3
TRACE 20 TLBDONE
TRACE 30 LD0 va=0x10000 size=3 signed=0 -> replay cause=1
TRACE 40 LD0 va=0x10000 size=3 signed=0 -> hit data=0x1122334455667788
TRACE 41 ST va=0x10000 be=0x01 data=0xff -> ok
TRACE 41 LD1 va=0x10000 size=0 signed=1 -> hit data=0xffffffffffffff88
TRACE 42 LD1 va=0x10000 size=0 signed=1 -> hit data=0xffffffffffffffff
TRACE 43 LD0 va=0x10001 size=1 signed=0 -> replay cause=3
TRACE 44 LD0 va=0x30000 size=0 signed=0 -> replay cause=0
TRACE 45 ST va=0x10000 be=0x00 data=0x0 -> replay cause=3
TRACE 46 LD0 va=0x10006 size=1 signed=0 -> hit data=0x1122
"""


def run(text):
    checker = Checker()
    return checker.run(parse(text.splitlines())), checker


def test_good_trace_passes():
    passed, checker = run(GOOD)
    assert passed, checker.errors
    assert (checker.loads, checker.hits, checker.stores) == (7, 4, 2)


def test_stale_load_is_rejected():
    # the load one cycle after the store must see it
    bad = GOOD.replace("TRACE 42 LD1 va=0x10000 size=0 signed=1 -> hit data=0xffffffffffffffff",
                       "TRACE 42 LD1 va=0x10000 size=0 signed=1 -> hit data=0xffffffffffffff88")
    passed, checker = run(bad)
    assert not passed
    assert "load data" in checker.errors[0]


def test_wrong_replay_cause_is_rejected():
    bad = GOOD.replace("va=0x30000 size=0 signed=0 -> replay cause=0",
                       "va=0x30000 size=0 signed=0 -> replay cause=2")
    passed, _ = run(bad)
    assert not passed


def test_hit_during_tlb_fill_may_use_either_mapping():
    text = ("TRACE 1 TLBF op=0 vpn=0x10 asid=0x0 global=0 ppn=0x2 attr=0x3\n"
            "TRACE 2 TLBDONE\n"
            "TRACE 3 MEM pa=0x2000 data=0x5\n"
            "TRACE 3 MEM pa=0x3000 data=0x6\n"
            "TRACE 4 TLBF op=0 vpn=0x10 asid=0x0 global=0 ppn=0x3 attr=0x3\n"
            "TRACE 5 LD0 va=0x10000 size=0 signed=0 -> hit data=0x5\n"
            "TRACE 6 TLBDONE\n"
            "TRACE 7 LD0 va=0x10000 size=0 signed=0 -> hit data=0x5\n")
    passed, checker = run(text)
    assert not passed
    assert len(checker.errors) == 1 and "TRACE 7" in checker.errors[0]


def test_unparsed_trace_line_fails(tmp_path, capsys):
    log = tmp_path / "sim.log"
    log.write_text(GOOD + "TRACE 50 LD0 va=0x10000 size=9 -> hit\n")
    assert main([str(log)]) == 1
    assert "cannot parse" in capsys.readouterr().out


def test_trace_without_events_fails(tmp_path):
    log = tmp_path / "sim.log"
    log.write_text("sim: nothing traced\n")
    assert main([str(log)]) == 1


def test_command_line_passes_good_trace(tmp_path, capsys):
    log = tmp_path / "sim.log"
    log.write_text(GOOD)
    assert main([str(log)]) == 0
    assert "PASS 7 loads (4 hits), 2 stores, 0 errors" in capsys.readouterr().out


def test_back_to_back_operations_end_before_the_next_begins():
    # the second fill is accepted in the cycle in which the first completes
    text = ("TRACE 1 TLBF op=0 vpn=0x10 asid=0x0 global=0 ppn=0x2 attr=0x3\n"
            "TRACE 3 MEM pa=0x2000 data=0x5\n"
            "TRACE 3 MEM pa=0x3000 data=0x6\n"
            "TRACE 40 TLBF op=0 vpn=0x10 asid=0x0 global=0 ppn=0x3 attr=0x3\n"
            "TRACE 40 TLBDONE\n"
            "TRACE 41 LD0 va=0x10000 size=0 signed=0 -> hit data=0x5\n"
            "TRACE 80 TLBDONE\n"
            "TRACE 80 LD0 va=0x10000 size=0 signed=0 -> hit data=0x5\n")
    passed, checker = run(text)
    assert not passed
    assert len(checker.errors) == 1 and "TRACE 80" in checker.errors[0]


def test_tlb_miss_while_an_operation_removes_the_entry():
    # a duplicate fill removes the entry and writes the same one back
    text = ("TRACE 1 TLBF op=0 vpn=0x10 asid=0x0 global=0 ppn=0x2 attr=0x3\n"
            "TRACE 40 TLBDONE\n"
            "TRACE 50 TLBF op=0 vpn=0x10 asid=0x0 global=0 ppn=0x2 attr=0x3\n"
            "TRACE 60 LD0 va=0x10000 size=0 signed=0 -> replay cause=0\n"
            "TRACE 61 ST va=0x10000 be=0x01 data=0x1 -> replay cause=0\n"
            "TRACE 90 TLBDONE\n"
            "TRACE 100 TLBF op=0 vpn=0x11 asid=0x0 global=0 ppn=0x3 attr=0x3\n"
            "TRACE 110 LD0 va=0x10000 size=0 signed=0 -> replay cause=0\n"
            "TRACE 111 ST va=0x10000 be=0x01 data=0x1 -> replay cause=0\n"
            "TRACE 140 TLBDONE\n")
    passed, checker = run(text)
    assert not passed
    assert len(checker.errors) == 2
    assert "TRACE 110" in checker.errors[0] and "TRACE 111" in checker.errors[1]
