import filecmp
import functools
import os
import sys
import tempfile
import traceback

import numpy as np

import greenockite_model as model
import make_cases
import signals


def run_slot(entries, transmitters, branches=2, lanes=2, noise=2.0, seed=7, symbols=None):
    engine = model.Engine(lanes=lanes)
    for index, entry in entries.items():
        engine.write_entry(index, entry)
    engine.enable(branches == 2, 0, 4095)
    rng = np.random.default_rng(seed)
    if symbols is None:
        symbols = sorted({s for entry in entries.values() for s in model.Resource(0, entry, 1).symbols})
    if symbols[0] != 0:
        engine.tone(0, 4095, 0)
    for symbol in symbols:
        tones = {4095}
        for transmitter in transmitters:
            if transmitter.active(symbol):
                tones.update(int(t) for t in transmitter.tone_indices())
        for index, data in signals.symbol_tones(transmitters, symbol, sorted(tones), noise, rng):
            engine.tone(symbol, index, data)
    if symbols[-1] != 13:
        engine.tone(13, 4095, 0)
    return engine


# inverse transform

def test_transform_against_numpy():
    twiddle = model.split_words(np.array(model.twiddle_words()))
    rng = np.random.default_rng(1)
    for size in model.SIZES:
        stages = model.stage_count(size)
        for amplitude in (200, 8000, 23000):
            real = rng.integers(-amplitude, amplitude + 1, size)
            imaginary = rng.integers(-amplitude, amplitude + 1, size)
            position_real, position_imaginary = model.inverse_transform(real, imaginary, twiddle)
            tap_real, tap_imaginary = model.taps_from_positions(position_real, position_imaginary)
            reference = np.fft.ifft(real + 1j * imaginary)
            error = np.abs(tap_real + 1j * tap_imaginary - reference)
            assert error.max() <= 1.5 * stages, f"{size} points: largest error {error.max():.2f}"
            assert np.sqrt(np.mean(error ** 2)) <= 1.0, f"{size} points: rms error too large"


# descrambler lanes

def test_lanes_do_not_change_results():
    cases = [(37, 239, 0, 240), (17, 31, 0, 36), (1000, 1627, 816, 816), (1, 1019, 0, 1020), (5, 59, 0, 1)]
    for root, n_zc, first_index, count in cases:
        fraction = (root << 32) // n_zc
        direct = model.phases_direct(fraction, first_index, count)
        for lanes in (1, 2, 3):
            by_lanes = model.phases_by_lanes(fraction, first_index, count, lanes)
            assert np.array_equal(direct, by_lanes), f"q {root} N_ZC {n_zc} m0 {first_index} lanes {lanes}"
        index = np.arange(first_index, first_index + count)
        exact = (root * (index * (index + 1) // 2) % n_zc) / n_zc
        error = np.abs(((direct.astype(np.float64) / 2 ** 32 - exact + 0.5) % 1.0) - 0.5)
        assert error.max() < 2 ** -12, f"q {root} N_ZC {n_zc}: the phase drifts past N_ZC"

    entries = {
        0: model.Entry(first_symbol=0, comb=1, first_tone=0, m_rb=12, root=17, cyclic_shift=4),
        1: model.Entry(first_symbol=0, comb=0, first_tone=1, m_rb=272, root=1000, cyclic_shift=5),
    }
    transmitters = [signals.Transmitter(entry, amplitude=3000) for entry in entries.values()]
    reports = [run_slot(entries, transmitters, lanes=lanes).reports for lanes in (1, 2, 3)]
    assert reports[0] == reports[1] == reports[2], "reports differ between lane counts"

    engine_class = make_cases.Engine
    references = {build.__name__: build().lines for build in make_cases.CASES}
    try:
        for lanes in (1, 3):
            make_cases.Engine = functools.partial(engine_class, lanes=lanes)
            for build in make_cases.CASES:
                script = build()
                assert script.engine.lanes == lanes
                assert script.lines == references[build.__name__], f"{script.name} differs with {lanes} lanes"
    finally:
        make_cases.Engine = engine_class


# derivations

def test_n_zc_values():
    known = {36: 31, 48: 47, 60: 59, 72: 71, 96: 89, 120: 113, 144: 139, 192: 191, 240: 239, 288: 283,
             480: 479, 900: 887, 1020: 1019, 1632: 1627, 2046: 2039}
    for tones, n_zc in known.items():
        assert model.largest_prime_below(tones) == n_zc, f"M {tones}"
    entry = model.Entry(comb=0, first_tone=1, m_rb=272, root=1000)
    resource = model.Resource(0, entry, 2)
    assert (resource.tones, resource.n_zc, resource.halves, resource.group_tones, resource.size) == \
        (1632, 1627, 2, 816, 1024)
    assert resource.passes == 4 and resource.pass_shift == 2


# one band per comb code and size
WINDOW_BANDS = {(0, 64): 10, (0, 256): 40, (0, 1024): 170, (1, 64): 16, (1, 256): 64, (1, 1024): 300,
                (2, 64): 40, (2, 256): 80, (2, 1024): 200}


def test_windows():
    for (comb, size), m_rb in WINDOW_BANDS.items():
        shifts = model.SHIFT_COUNT[comb]
        used = np.zeros(size, dtype=int)
        for shift in range(shifts):
            resource = model.Resource(0, model.Entry(comb=comb, m_rb=m_rb, cyclic_shift=shift), 2)
            label = f"comb code {comb} size {size} shift {shift}"
            assert resource.supported and resource.size == size, label
            start, width, zero_tap = resource.start_tap, resource.width, resource.zero_tap
            assert width == 4 * (size // (4 * shifts)) and width % 4 == 0 and start % 4 == 0, label
            assert zero_tap == (size - (size * shift) // shifts) % size, label
            margin = 0 if (comb, size) == (1, 64) else 4
            assert (width == 4) == (margin == 0), f"{label}: width {width}"
            ahead = (zero_tap - start) % size
            assert margin <= ahead <= margin + 3, f"{label}: the window starts {ahead} taps ahead"
            assert resource.zero_position == ahead, label
            taps = resource.window_taps()
            used[taps] += 1
            assert zero_tap in taps, f"{label}: zero-delay tap outside the window"
        assert used.max() == 1, f"comb code {comb} size {size}: windows overlap"
    spots = [(dict(comb=0, m_rb=40, cyclic_shift=3), 160, 156), (dict(comb=0, m_rb=10, cyclic_shift=0), 0, 60),
             (dict(comb=1, m_rb=64, cyclic_shift=11), 22, 16), (dict(comb=2, m_rb=200, cyclic_shift=5), 171, 164),
             (dict(comb=1, m_rb=16, cyclic_shift=0), 0, 0), (dict(comb=1, m_rb=12, cyclic_shift=1), 59, 56),
             (dict(comb=1, m_rb=20, cyclic_shift=11), 6, 4)]
    for fields, zero_tap, start in spots:
        resource = model.Resource(0, model.Entry(**fields), 2)
        assert (resource.zero_tap, resource.start_tap) == (zero_tap, start), f"{fields}"


def test_unsupported_rules():
    rules = [
        (dict(comb=0, m_rb=4), "M < 36"),
        (dict(comb=2, m_rb=25), "M not whole"),
        (dict(comb=3, m_rb=10), "comb code 3"),
        (dict(comb=0, m_rb=10, repetition=3), "repetition code 3"),
        (dict(comb=0, m_rb=10, cyclic_shift=8), "n_cs >= C"),
        (dict(comb=1, m_rb=12, cyclic_shift=12), "n_cs >= C"),
        (dict(comb=0, m_rb=10, root=0), "q out of range"),
        (dict(comb=0, m_rb=10, root=59), "q out of range"),
        (dict(comb=0, m_rb=10, first_symbol=11, repetition=2), "symbols beyond 13"),
        (dict(comb=0, m_rb=10, first_tone=3978), "last tone beyond 4095"),
    ]
    for fields, reason in rules:
        resource = model.Resource(0, model.Entry(**fields), 2)
        assert not resource.supported and reason in resource.reasons, f"{fields}: {resource.reasons}"
    for fields in (dict(comb=0, m_rb=10, root=58), dict(comb=0, m_rb=10, first_tone=3977),
                   dict(comb=0, m_rb=10, first_symbol=10, repetition=2), dict(comb=2, m_rb=24, cyclic_shift=5)):
        assert model.Resource(0, model.Entry(**fields), 2).supported, f"{fields} should be supported"


def test_repeated_shift_unsupported():
    band = dict(first_symbol=0, comb=0, first_tone=0, m_rb=40, root=37)
    entries = {
        0: model.Entry(**band, cyclic_shift=2),
        1: model.Entry(**band, cyclic_shift=2),
        2: model.Entry(**band, cyclic_shift=5),
        3: model.Entry(**{**band, "root": 38}, cyclic_shift=2),
        4: model.Entry(**band, cyclic_shift=2),
    }
    transmitters = [signals.Transmitter(entries[index], amplitude=3000,
                                        delays=(signals.delay_for_taps(entries[index], 3),) * 2) for index in (0, 2, 3)]
    engine = run_slot(entries, transmitters, noise=20.0)
    slot = engine.slots[0]
    assert [resource.supported for resource in slot["resources"]] == [True, False, True, True, False]
    assert slot["resources"][1].reasons == ["n_cs repeated in the set"]
    assert [state.members for state in slot["sets"]] == [[0, 2], [3]]
    words = [word for word, _ in engine.reports[0]]
    for position in (1, 4):
        assert words[1 + 2 * position:3 + 2 * position] == [position | model.FLAG_UNSUPPORTED, 0], f"entry {position}"
    for position in (0, 2, 3):
        assert words[1 + 2 * position] & 0xF00 == 0 and words[2 + 2 * position] > 10000, f"entry {position} measured"
    assert engine.unsupported_count == 2 and engine.irq_unsupported


# reported power

def test_reported_power_matches_synthesis():
    configurations = [
        dict(comb=0, first_tone=0, m_rb=40, root=37, cyclic_shift=3),
        dict(comb=1, first_tone=2, m_rb=300, root=100, cyclic_shift=7),
        dict(comb=1, first_tone=3, m_rb=64, root=150, cyclic_shift=11),
        dict(comb=2, first_tone=5, m_rb=40, root=7, cyclic_shift=2),
        dict(comb=2, first_tone=6, m_rb=80, root=60, cyclic_shift=5),
        dict(comb=0, first_tone=1, m_rb=272, root=1000, cyclic_shift=5),
        dict(comb=1, first_tone=3, m_rb=12, root=17, cyclic_shift=4),
        dict(comb=1, first_tone=7, m_rb=16, root=29, cyclic_shift=0),
        dict(comb=1, first_tone=9, m_rb=20, root=41, cyclic_shift=2),
    ]
    amplitude = 4000
    for fields in configurations:
        entry = model.Entry(first_symbol=0, repetition=1, **fields)
        resource = model.Resource(0, entry, 2)
        size, shifts, shift = resource.size, resource.shifts, fields["cyclic_shift"]
        zero_tap = (size - (size * shift) // shifts) % size
        start = (4 * (zero_tap // 4) - (4 if resource.width > 4 else 0)) % size
        room = resource.width - 1 - (zero_tap - start) % size
        delays = sorted({0, min(2, room), room})
        quiet_shift = (shift + shifts // 2) % shifts
        quiet = model.Entry(first_symbol=0, repetition=1, **{**fields, "cyclic_shift": quiet_shift})
        arrival = size - size * shift / shifts
        for taps in delays:
            label = f"{fields}, {taps} taps late"
            transmitter = signals.Transmitter(entry, amplitude=amplitude, gains=(1.0, 1j),
                                              delays=(signals.delay_for_taps(entry, taps),) * 2)
            engine = run_slot({0: entry, 1: quiet}, [transmitter], noise=20.0)
            details = engine.slots[0]["details"]
            expected_tap = (int(round(arrival + taps)) - start) % size
            assert expected_tap < resource.width, f"{label}: the arrival leaves the window"
            profile_peak = int(np.argmax(details[0]["profile"]))
            assert profile_peak == expected_tap, f"{label}: profile peak {profile_peak}, expected {expected_tap}"
            peak = details[0]["peak"]
            assert expected_tap - 3 <= peak <= expected_tap, f"{label}: span peak {peak}"
            assert (engine.reports[0][1][0] >> 16) & 0xFF == peak, f"{label}: reported peak"
            synthesized = amplitude ** 2 * resource.group_tones / resource.size / 64
            ratio = details[0]["value"] / synthesized
            assert 0.8 <= ratio <= 1.05, f"{label}: reported {details[0]['value']}, synthesized {synthesized:.0f}"
            assert details[1]["value"] < 0.01 * synthesized, f"{label}: the quiet shift reads {details[1]['value']}"


def test_next_slot_entry_loaded_early():
    entry = model.Entry(tag=0, first_symbol=13, comb=0, first_tone=2600, m_rb=40, root=5, cyclic_shift=2)
    next_entry = model.Entry(**{**entry.__dict__, "tag": 1, "root": 9})
    amplitude = 3000
    resource = model.Resource(0, entry, 1)
    synthesized = amplitude ** 2 * resource.group_tones / resource.size / 64
    rng = np.random.default_rng(5)

    def send(engine, symbol, transmitters):
        tones = {4095}
        for transmitter in transmitters:
            tones.update(int(t) for t in transmitter.tone_indices())
        for index, data in signals.symbol_tones(transmitters, symbol, sorted(tones), 20.0, rng):
            engine.tone(symbol, index, data)

    def measure(first_value):
        engine = model.Engine()
        engine.write_entry(30, first_value)
        engine.enable(False, 0, 4095)
        send(engine, 0, [])
        assert engine.copied
        engine.write_entry(30, next_entry)
        send(engine, 13, [signals.Transmitter(entry, amplitude=amplitude)])
        assert len(engine.reports) == 1 and not engine.copied
        send(engine, 0, [])
        send(engine, 13, [signals.Transmitter(next_entry, amplitude=amplitude)])
        return engine

    engine = measure(entry)
    slot_value = engine.reports[0][2][0]
    assert engine.reports[0][1][0] & 0xF00 == 0 and slot_value > synthesized / 2, f"slot 0 reports {slot_value}"
    assert engine.slots[1]["details"][0]["value"] > synthesized / 2, "slot 1 measures root 9"
    wrong_root = measure(model.Entry(**{**entry.__dict__, "root": 9}))
    assert wrong_root.reports[0][2][0] < synthesized / 100, "root 9 in slot 0 would read near zero"


# tone writer and slots

def test_tone_writer_zero_fill_and_close():
    writer = model.ToneWriter(last_tone=700)
    closed = []
    for index in range(100, 111):
        closed += writer.accept(3, index, (index << 48) | (index << 32) | (index << 16) | index)
    closed += writer.accept(3, 300, 0x0001_0002_0003_0004)
    closed += writer.accept(3, 700, 0x0005_0006_0007_0008)
    assert len(closed) == 1 and closed[0].number == 3
    buffer = closed[0]
    assert buffer.written[6] and buffer.written[18] and buffer.written[43] and buffer.written.sum() == 3
    assert np.all(buffer.real[:, 96:100] == 0) and np.all(buffer.real[:, 111] == 0)
    assert np.array_equal(buffer.real[0, 100:111], np.arange(100, 111))
    assert buffer.real[0, 300] == 4 and buffer.imaginary[0, 300] == 3 and buffer.real[1, 300] == 2
    assert np.all(buffer.real[:, 288:300] == 0)
    closed = writer.accept(3, 5, 1)
    assert closed == [] and writer.open is not None and writer.open.number == 3
    closed = writer.accept(4, 6, 1)
    assert len(closed) == 1 and closed[0].written[0] and closed[0].real[0, 5] == 1
    try:
        buffer.read(0, np.array([96, 200]))
    except model.StaleReadError:
        pass
    else:
        raise AssertionError("a read of an unwritten word was not flagged")


def test_slot_start_rules():
    engine = model.Engine()
    engine.write_entry(0, model.Entry(tag=1, first_symbol=11, comb=0, first_tone=0, m_rb=10, root=5))
    engine.enable(True, 0, 4095)
    engine.tone(5, 0, 0)
    engine.tone(5, 4095, 0)
    assert not engine.started
    for symbol in (0, 9):
        engine.tone(symbol, 4095, 0)
    engine.tone(9, 4095, 0)
    engine.tone(2, 4095, 0)
    engine.tone(13, 4095, 0)
    headers = [report[0][0] for report in engine.reports]
    assert headers == [0x000, 0x101, 0x002], [hex(header) for header in headers]
    assert engine.reports[1][-1][1] and engine.reports[1][-2][1] is False
    assert engine.slots[1]["symbols"] == [9] and engine.slots[2]["symbols"] == [2, 13]


def test_status_copied():
    engine = model.Engine()
    engine.write_entry(0, model.Entry(tag=0, first_symbol=3, comb=0, m_rb=10, root=5))
    engine.write_entry(1, model.Entry(tag=0, first_symbol=0, comb=0, m_rb=4, root=5))
    engine.enable(True, 0, 4095)
    active = 1 << 16
    copied = 1 << 17
    assert engine.status() == active
    engine.tone(0, 4095, 0)
    assert engine.status() == active | copied | 1 << 8
    engine.tone(5, 4095, 0)
    assert engine.status() == active | copied | 1 << 8
    engine.tone(13, 4095, 0)
    assert engine.status() == active | 1 << 8 and len(engine.reports) == 1
    engine.tone(0, 4095, 0)
    assert engine.status() == active | copied | 1 << 8 | 1
    engine.tone(3, 4095, 0)
    engine.tone(2, 4095, 0)
    assert engine.status() == active | copied | 1 << 8 | 2 and len(engine.reports) == 2

    script = make_cases.Script("status", "status")
    script.engine.enable(True, 0, 4095)
    script.tone(0, 4095, 0)
    try:
        script.check_status()
    except AssertionError:
        pass
    else:
        raise AssertionError("STATUS was checked inside a slot")


def test_overflow_interrupt():
    band = dict(first_symbol=0, comb=0, first_tone=0, m_rb=10, root=5)
    for active, overflow in ((8, False), (9, True), (12, True)):
        entries = {index: model.Entry(tag=0, **band, cyclic_shift=index % 8) for index in range(active)}
        engine = run_slot(entries, [signals.Transmitter(entries[0], amplitude=3000)], symbols=[0])
        header = engine.reports[0][0][0]
        assert bool(header & 1 << 12) == overflow and (header >> 8) & 0xF == 8, f"{active} active: header {header:x}"
        assert engine.irq_overflow == overflow and not engine.irq_unsupported, f"{active} active"
        assert engine.irq() == (5 if overflow else 1), f"{active} active: IRQ {engine.irq()}"

    # an inactive entry of the slot's tag and the entries of other tags do not count
    entries = {index: model.Entry(tag=0, **band, cyclic_shift=index) for index in range(8)}
    entries[8] = model.Entry(tag=0, **{**band, "m_rb": 0})
    entries[9] = model.Entry(tag=1, **band)
    engine = run_slot(entries, [signals.Transmitter(entries[0], amplitude=3000)], symbols=[0])
    assert not engine.irq_overflow and engine.irq() == 1

    # each bit clears alone and is set again by the next event only
    entries = {index: model.Entry(tag=0, **band, cyclic_shift=index % 8) for index in range(9)}
    entries[2] = model.Entry(tag=0, **{**band, "m_rb": 4})
    engine = run_slot(entries, [signals.Transmitter(entries[0], amplitude=3000)], symbols=[0])
    assert engine.irq() == 7
    engine.clear_irq(4)
    assert engine.irq() == 3
    engine.clear_irq(3)
    assert engine.irq() == 0
    engine.tone(0, 4095, 0)
    engine.tone(13, 4095, 0)
    assert len(engine.reports) == 2 and engine.irq() == 1, "slot 1 has tag 1, with no entry"
    engine.enable(True, 0, 4095)
    assert engine.irq() == 0

    # release 1.0 cases read only REPORT and UNSUPPORTED, release 1.1 cases all three bits
    for directory, reads_overflow in ((make_cases.CASES_DIRECTORY, False), (make_cases.CASES_1_1_DIRECTORY, True)):
        for name in sorted(os.listdir(directory)):
            with open(os.path.join(directory, name)) as handle:
                masks = [int(line[8:16], 16) for line in handle if line[0] in "27" and line[4:8] == "0004"]
            assert masks and any(mask & 0x4 for mask in masks) == reads_overflow, f"{name}: IRQ masks {masks}"


def test_irq_set():
    engine = model.Engine()
    for bits, irq in ((0xFFFFFFF8, 0), (0x2, 2), (0x2, 2), (0x5, 7), (0x0, 7)):
        engine.set_irq(bits)
        assert engine.irq() == irq, f"IRQ_SET {bits:x}: IRQ {engine.irq()}"
    engine.clear_irq(0x5)
    assert engine.irq() == 2

    # a set and the slot's own events together
    band = dict(first_symbol=0, comb=0, first_tone=0, m_rb=10, root=5)
    entries = {0: model.Entry(tag=0, **band), 1: model.Entry(tag=0, **{**band, "m_rb": 4})}
    engine = run_slot(entries, [signals.Transmitter(entries[0], amplitude=3000)], symbols=[0])
    assert engine.irq() == 3
    engine.set_irq(0x6)
    assert engine.irq() == 7
    engine.clear_irq(0x7)
    engine.set_irq(0x2)
    engine.tone(0, 4095, 0)
    engine.tone(13, 4095, 0)
    assert engine.irq() == 3, "slot 1 has tag 1, with no entry: REPORT beside the UNSUPPORTED of IRQ_SET"


def test_tone_wait():
    engine = model.Engine()
    engine.tone_held()
    assert engine.status() == 0, "a tone held while the engine is off"
    engine.enable(True, 0, 4095)
    assert engine.status() == 1 << 16
    engine.tone_held()
    assert engine.status() == (1 << 16) | (1 << 19)
    engine.tone(0, 4095, 0)
    try:
        engine.disable()
    except AssertionError:
        pass
    else:
        raise AssertionError("disabled inside a slot")
    engine.tone(13, 4095, 0)
    engine.disable()
    assert engine.status() == 1 << 19, f"after ENABLE falls: STATUS {engine.status():x}"
    engine.enable(True, 0, 4095)
    assert engine.status() == 1 << 16, "cleared at the enable"

    # rst_n alone clears the bit and keeps IRQ; the engine restarts where ENABLE is 1
    engine.tone_held()
    engine.set_irq(0x4)
    engine.clk_reset()
    assert engine.status() == 1 << 16 and engine.irq() == 4
    engine.tone_held()
    engine.tone(0, 4095, 0)
    engine.tone(13, 4095, 0)
    engine.disable()
    engine.clk_reset()
    assert engine.status() == 0 and engine.irq() == 5

    # only the release 2.1 case reads TONE_WAIT or writes IRQ_SET
    for directory, release_2_1 in ((make_cases.CASES_DIRECTORY, False), (make_cases.CASES_1_1_DIRECTORY, False),
                                   (make_cases.CASES_2_1_DIRECTORY, True)):
        for name in sorted(os.listdir(directory)):
            with open(os.path.join(directory, name)) as handle:
                lines = [line for line in handle if line[0] in "127"]
            status_masks = [int(line[8:16], 16) for line in lines if line[0] in "27" and line[4:8] == "0010"]
            sets = [line for line in lines if line[0] == "1" and line[4:8] == "0018"]
            assert status_masks and any(mask & 1 << 19 for mask in status_masks) == release_2_1, \
                f"{name}: STATUS masks {sorted(set(status_masks))}"
            assert bool(sets) == release_2_1, f"{name}: {len(sets)} writes of IRQ_SET"


def test_symbols_14_and_15_never_sent():
    engine = model.Engine()
    engine.enable(True, 0, 4095)
    for symbol, index in ((14, 0), (15, 4095), (0, 4096), (-1, 0)):
        try:
            engine.tone(symbol, index, 0)
        except ValueError:
            pass
        else:
            raise AssertionError(f"tone_symbol {symbol}, tone_index {index} was taken")
    for directory in (make_cases.CASES_DIRECTORY, make_cases.CASES_1_1_DIRECTORY, make_cases.CASES_2_1_DIRECTORY):
        for name in sorted(os.listdir(directory)):
            with open(os.path.join(directory, name)) as handle:
                symbols = {int(line[3], 16) for line in handle if line.startswith("3")}
            assert symbols and max(symbols) <= 13, f"{name} sends symbols {sorted(symbols)}"


def test_average_update():
    assert model.update_average(100, 0, 2) == 75
    assert model.update_average(101, 0, 2) == 75
    assert model.update_average(0, model.SUM_LIMIT, 0) == model.SUM_LIMIT
    assert model.update_average(10, 30, 3) == 12
    rng = np.random.default_rng(3)
    for _ in range(1000):
        previous, value = (int(v) for v in rng.integers(0, model.SUM_LIMIT + 1, 2))
        shift = int(rng.integers(0, 8))
        result = model.update_average(previous, value, shift)
        assert 0 <= result <= model.SUM_LIMIT and min(previous, value) <= result <= max(previous, value)


# tables and words

def test_firmware_tables():
    sine = model.sine_words()
    assert sine[0] == 0x0000_7FFF and sine[128] == (model.q15(0.7071067811865476) << 16 | 0x5A82)
    assert len(sine) == 256 and all(word >> 16 < 0x8000 and word & 0xFFFF < 0x8000 for word in sine)
    twiddle = model.twiddle_words()
    assert twiddle[0] == (0x0000_7FFF,) * 3
    assert twiddle[128] == (model.pack_complex(23170, 23170), 0x7FFF_0000, model.pack_complex(-23170, 23170))
    assert twiddle[255][2] == model.twiddle_value(765) == model.pack_complex(-603, -32761)
    assert twiddle[1][2] == model.twiddle_value(3)


def test_entry_packing():
    entry = model.Entry(tag=1, first_symbol=2, repetition=1, comb=2, first_tone=5, m_rb=40, root=1000,
                        cyclic_shift=7)
    value = 1 | 2 << 2 | 1 << 6 | 2 << 8 | 5 << 10 | 40 << 22 | 1000 << 31 | 7 << 42
    assert entry.pack() == value
    assert entry.words() == (value & 0xFFFF_FFFF, value >> 32)
    assert model.Entry.unpack(value) == entry


def test_cases_regenerate_identically():
    for committed, builds in ((make_cases.CASES_DIRECTORY, make_cases.CASES),
                              (make_cases.CASES_1_1_DIRECTORY, make_cases.CASES_1_1),
                              (make_cases.CASES_2_1_DIRECTORY, make_cases.CASES_2_1)):
        names = sorted(name for name in os.listdir(committed) if name.endswith(".hex"))
        assert names, f"no committed cases in {committed}"
        with tempfile.TemporaryDirectory() as directory:
            for build in builds:
                build().write(directory)
            generated = sorted(name for name in os.listdir(directory) if name.endswith(".hex"))
            assert generated == names, f"case list differs: {generated} against {names}"
            for name in names:
                assert filecmp.cmp(os.path.join(committed, name), os.path.join(directory, name), shallow=False), \
                    f"{name} differs from the generator's output"


TESTS = [
    test_transform_against_numpy,
    test_lanes_do_not_change_results,
    test_n_zc_values,
    test_windows,
    test_unsupported_rules,
    test_repeated_shift_unsupported,
    test_reported_power_matches_synthesis,
    test_next_slot_entry_loaded_early,
    test_tone_writer_zero_fill_and_close,
    test_slot_start_rules,
    test_status_copied,
    test_overflow_interrupt,
    test_irq_set,
    test_tone_wait,
    test_symbols_14_and_15_never_sent,
    test_average_update,
    test_firmware_tables,
    test_entry_packing,
    test_cases_regenerate_identically,
]


if __name__ == "__main__":
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
