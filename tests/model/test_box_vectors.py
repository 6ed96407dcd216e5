"""The committed box-test vectors agree with the model."""

import pathlib

import box_vectors

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases" / "box_vectors"


def test_vectors_match_model():
    inputs = (CASES / "inputs.hex").read_text().split()
    expected = (CASES / "expected.hex").read_text().split()
    assert len(inputs) == len(expected) >= 20000
    hits = 0
    for line, (word, result) in enumerate(zip(inputs, expected), 1):
        assert len(word) == 108 and result in ("0", "1"), f"line {line}"
        value = int(word, 16)
        assert value >> 1 & 0x7F == 0, f"line {line}"
        case = box_vectors.unpack_vector(value)
        assert box_vectors.pack_vector(case) == value
        assert int(box_vectors.evaluate(case)) == int(result), f"line {line}"
        hits += result == "1"
    assert 0.2 * len(inputs) < hits < 0.8 * len(inputs)


def test_axis_example_present():
    example = "41200000000000003f8000007f8000007f800000000000003f0000003f80000040a0000000000000000000007f7f7f01010100000001"
    inputs = (CASES / "inputs.hex").read_text().split()
    expected = (CASES / "expected.hex").read_text().split()
    assert expected[inputs.index(example)] == "1"
