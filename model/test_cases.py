import filecmp

from model import flit as fl
from model import gen_cases
from model import lane as ln


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER.strip()
    return [int(line, 16) for line in lines[1:]]


def read_beats(path):
    values = read_hex(path)
    assert len(values) % fl.BEATS == 0
    return [fl.words_flit([fl.unpack_beat(value) for value in values[index:index + fl.BEATS]])
            for index in range(0, len(values), fl.BEATS)]


def test_committed_cases_are_current(tmp_path):
    gen_cases.generate(tmp_path)
    committed = sorted(path.name for path in gen_cases.CASES.iterdir() if path.is_file())
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert committed == generated
    match, mismatch, errors = filecmp.cmpfiles(gen_cases.CASES, tmp_path, generated, shallow=False)
    assert mismatch == [] and errors == []


def test_case_files_agree_with_the_decoder():
    expected = {"clean": (fl.CLEAN, False), "single": (fl.CORRECTED, False),
                "per_codeword": (fl.CORRECTED, False), "crc_only": (fl.CLEAN, True)}
    clean = read_beats(gen_cases.CASES / "clean_in.hex")
    positions = set()
    for name, flits in gen_cases.build_sets():
        received = read_beats(gen_cases.CASES / f"{name}_in.hex")
        output = read_beats(gen_cases.CASES / f"{name}_out.hex")
        verdicts = read_hex(gen_cases.CASES / f"{name}_verdict.hex")
        assert received == flits
        for index, flit in enumerate(received):
            result = fl.decode(flit)
            assert output[index] == result.flit
            assert verdicts[index] == result.code
            if name in expected:
                assert (result.verdict, result.crc_fail) == expected[name]
            if name in ("single", "per_codeword"):
                assert result.flit == clean[index % len(clean)]
            if name == "single":
                positions.update(p for p in result.positions if p is not None)
            if name == "double":
                assert result.verdict == fl.UNCORRECTABLE or result.crc_fail
    assert positions == set(range(fl.FLIT_BYTES))


def test_lane_streams_carry_the_flits():
    flits = [flit for _, flits in gen_cases.build_sets() for flit in flits]
    beats = [words for flit in flits for words in fl.flit_words(flit)]
    for lane in range(fl.LANES):
        wire = read_hex(gen_cases.CASES / f"stream_lane{lane}.hex")
        entries = read_hex(gen_cases.CASES / f"rx_lane{lane}.hex")
        assert ln.LaneReceiver(lane).receive(wire) == [(value >> 68, (value >> 64) & 0xF, value & ln.WORD_MASK) for value in entries]
        data = [value & ln.WORD_MASK for value in entries if value >> 68 == ln.KIND_DATA]
        assert data == [words[lane] for words in beats]
        counts = [(value >> 64) & 0xF for value in entries if value >> 68 == ln.KIND_SKP_END]
        assert 7 in counts and 1 in counts
