import pytest

import fcs_model as model


# FRAME LAYOUT
def test_crc_is_zlib_crc32():
    assert model.crc32(b"123456789") == 0xCBF43926


@pytest.mark.parametrize("count, beats", [(1, 1), (4, 1), (5, 2), (14, 2), (15, 3), (16, 3)])
def test_bundle_beats(count, beats):
    assert model.bundle_beats(count) == beats
    records = [(model.RECORD_NEW, flow) for flow in range(count)]
    assert len(model.pack_bundle_frame(9, 2, 0x1234, records)) == beats


def test_bundle_header_fields():
    beat = model.pack_bundle_frame(0xA7, 5, 0xBEEF, [(model.RECORD_REISSUE, 0x2AB)])[0]
    assert beat >> 124 == model.TYPE_BUNDLE
    assert (beat >> 112) & 0xFF == 0xA7
    assert (beat >> 108) & 7 == 5
    assert (beat >> 96) & 0x1F == 1
    assert (beat >> 80) & 0xFFFF == 0xBEEF
    assert (beat >> 68) & 0xFFF == (model.RECORD_REISSUE << 10) | 0x2AB
    assert (beat >> 32) & 0xFFFFFFFFF == 0


def test_records_cross_beats():
    records = [(1 + flow % 2, flow * 37 % 1024) for flow in range(16)]
    frame = model.unpack_frame(model.pack_bundle_frame(3, 7, 65535, records))
    assert frame["crc_good"] and frame["beats_good"]
    assert frame["records"] == records
    assert (frame["remote"], frame["class"], frame["count"], frame["sequence"]) == (3, 7, 16, 65535)


def test_crc_covers_padding():
    beats = model.pack_bundle_frame(1, 0, 1, [(1, 1)] * 5)
    assert model.unpack_frame(beats)["crc_good"]
    beats[1] ^= 1 << 40
    assert not model.unpack_frame(beats)["crc_good"]


def test_audit_request_layout():
    beats = model.pack_audit_request(200, 0x8001)
    assert len(beats) == 1
    frame = model.unpack_frame(beats)
    assert frame["crc_good"]
    assert (frame["type"], frame["remote"], frame["sequence"]) == (model.TYPE_AUDIT_REQUEST, 200, 0x8001)


# RECEIVE MESSAGES
def test_request_and_audit_parse():
    assert model.parse_message(model.pack_request(1023, 4095)) == ("request", {"flow": 1023, "credits": 4095})
    kind, fields = model.parse_message(model.pack_audit(17, 40000, 0b1011, 12345))
    assert kind == "audit"
    assert fields == {"remote": 17, "sequence": 40000, "map": 0b1011, "credits": 12345}


def test_crc_sits_in_bytes_12_to_15():
    beat = model.pack_request(5, 6)
    body = (beat >> 32).to_bytes(12, "big")
    assert (beat & 0xFFFFFFFF).to_bytes(4, "big") == model.crc32(body).to_bytes(4, "big")


@pytest.mark.parametrize("change, expected", [
    ({"tuser": 1}, "crc_error"),
    ({"flip": 1 << 100}, "crc_error"),
    ({"tkeep": 0x7FFF}, "format_error"),
    ({"tlast": 0}, "format_error"),
])
def test_receive_errors(change, expected):
    beat = model.pack_request(5, 6) ^ change.get("flip", 0)
    kind, _ = model.parse_message(beat, tkeep=change.get("tkeep", 0xFFFF), tlast=change.get("tlast", 1),
                                  tuser=change.get("tuser", 0))
    assert kind == expected


def test_unknown_type_and_remote_out_of_range():
    beat = model.seal_message(5 << 124)
    assert model.parse_message(beat)[0] == "format_error"
    beat = model.pack_audit(200, 1, 1, 1)
    assert model.parse_message(beat, remotes=192)[0] == "format_error"
    assert model.parse_message(beat, remotes=256)[0] == "audit"


# REMOTE BEHAVIOUR
def bundle(remote, sequence, count=1):
    return model.unpack_frame(model.pack_bundle_frame(remote, 0, sequence, [(1, 3)] * count))


def test_remote_accepts_only_ahead():
    remote = model.Remote(4)
    assert remote.take_bundle(bundle(4, 1), [10])
    assert not remote.take_bundle(bundle(4, 1), [11])
    assert remote.take_bundle(bundle(4, 3, 2), [12, 13])
    assert not remote.take_bundle(bundle(4, 2), [14])
    kind, fields = model.parse_message(remote.audit())
    assert fields["sequence"] == 3 and fields["map"] == 0b101 and fields["credits"] == 3


def test_remote_request_marks_skipped_sequences_lost():
    remote = model.Remote(4)
    remote.take_bundle(bundle(4, 1), [1])
    remote.take_request(model.unpack_frame(model.pack_audit_request(4, 3)))
    _, fields = model.parse_message(remote.audit())
    assert fields["sequence"] == 3 and fields["map"] == 0b100
    remote.take_request(model.unpack_frame(model.pack_audit_request(4, 2)))
    assert model.parse_message(remote.audit())[1]["sequence"] == 3


def test_remote_sequence_wraps():
    remote = model.Remote(4)
    remote.sequence = 0xFFFF
    assert remote.take_bundle(bundle(4, 0), [1])
    assert not remote.take_bundle(bundle(4, 0x8000), [2])


# AUDIT HANDLING
def slice_with_bundles(counts, transmitted):
    device = model.Device()
    unit = device.slices[1]
    remote = model.make_remote(2, 1)
    device.scheduler.held[remote] = len(counts)
    for count in counts:
        unit.take_bundle(2, 0, [(7, count)], [])
    for _ in range(transmitted):
        unit.bundle_sent(2)
    return device, unit


def run_audit(device, unit, sequence, received_map, credits, cycles=8):
    unit.audits.append({"remote": model.make_remote(2, 1), "sequence": sequence, "map": received_map,
                        "credits": credits})
    for _ in range(cycles):
        unit.step()
        device.cycle += 1


def test_audit_reconciles_by_map():
    device, unit = slice_with_bundles([2, 3, 4], transmitted=3)
    run_audit(device, unit, 3, 0b101, 6)
    state = unit.remotes[2]
    assert state.audited == 3 and not state.inflight
    assert device.counters["reconciled"] == 2 and device.counters["reclaimed"] == 1
    assert device.counters["mismatch"] == 0
    assert unit.ledger[2][0].outstanding == 0 and unit.ledger[2][0].reclaimed == 3
    assert len(device.scheduler.reissues) == 1 and device.scheduler.held[model.make_remote(2, 1)] == 1


def test_audit_ahead_of_transmission_is_stale():
    device, unit = slice_with_bundles([1, 1], transmitted=1)
    run_audit(device, unit, 2, 0b11, 2)
    assert device.counters["stale"] == 1 and unit.remotes[2].audited == 0


def test_duplicate_checks_credits_only():
    device, unit = slice_with_bundles([1], transmitted=1)
    run_audit(device, unit, 1, 0b1, 1)
    run_audit(device, unit, 1, 0b1, 1)
    assert device.counters["mismatch"] == 0
    run_audit(device, unit, 1, 0b1, 5)
    assert device.counters["mismatch"] == 1 and device.irq_status & 0b1000
    assert unit.remotes[2].total == 5


def test_lost_bundle_waits_for_reissue_credit():
    device, unit = slice_with_bundles([1, 1, 1], transmitted=3)
    unit.reissue_credits = 0
    run_audit(device, unit, 3, 0b001, 1, cycles=3)
    assert unit.remotes[2].audited == 0 and unit.walk_holds >= 2
    unit.reissue_credits = 2
    run_audit(device, unit, 3, 0b001, 1, cycles=3)
    assert unit.remotes[2].audited == 3


def test_remote_state_holds_lost_bundle_until_reissued():
    device, unit = slice_with_bundles([2, 3, 4], transmitted=3)
    assert unit.remote_state(2) == (3 << 24) | (3 << 16) | 0
    run_audit(device, unit, 3, 0b101, 6)
    assert unit.remote_state(2) == (1 << 24) | (0 << 16) | 3
    device.scheduler.close_reissue()
    assert unit.remote_state(2) == (1 << 24) | (1 << 16) | 3
    assert unit.reissue_credits == model.REISSUE_CREDITS


def test_timer_requests_last_transmitted_sequence():
    device, unit = slice_with_bundles([1, 1, 1], transmitted=2)
    unit.audit_timeout = 1
    for _ in range(16):
        unit.step()
    assert list(device.scheduler.request_frames) == [(model.make_remote(2, 1), 2)]
    assert device.counters["timeout"] == 1


# SCENARIOS
@pytest.mark.parametrize("name", list(model.SCENARIOS))
def test_scenario(name):
    model.run_scenario(name)
