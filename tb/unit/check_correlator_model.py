#!/usr/bin/env python3
"""Compare a correlator bench record with the reference model's correlation."""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model.vector_tracker_model import correlate, sample_values  # noqa: E402

LANES = 32


def main(record_path):
    code = np.zeros((16, 128), dtype=np.int64)
    words = np.zeros((2, 512), dtype=np.int64)
    passes = {}
    lanes = {}
    for line in Path(record_path).read_text().splitlines():
        kind, *values = line.split()
        values = [int(v) for v in values]
        if kind == "code":
            code[values[0], values[1]] = values[2]
        elif kind == "word":
            words[values[0], values[1]] = values[2]
        elif kind == "pass":
            passes[values[0]] = values[1:]
        elif kind == "lane":
            lanes[(values[0], values[1])] = (values[2], values[3])
        else:
            raise SystemExit("unparsed record line: " + line)
    if not passes or len(lanes) != len(passes) * LANES:
        raise SystemExit("FAIL record holds %d passes and %d lanes" % (len(passes), len(lanes)))

    mismatches = 0
    for number, (phase, rate, freq, cphase, slot, buffer) in sorted(passes.items()):
        bits = np.array([(code[slot, chip >> 3] >> (chip & 7)) & 1 for chip in range(1023)])
        nibbles = np.array([(words[buffer, k >> 3] >> (4 * (k & 7))) & 0xF for k in range(4096)])
        sample_i, sample_q = sample_values(nibbles)
        model_i, model_q = correlate(sample_i, sample_q, bits, phase, rate, freq, cphase, LANES)
        for lane in range(LANES):
            if lanes[(number, lane)] != (int(model_i[lane]), int(model_q[lane])):
                mismatches += 1
                print("pass %d lane %d: RTL %s, model %d %d" % (number, lane, lanes[(number, lane)],
                                                                 model_i[lane], model_q[lane]))
        print("pass %d compared with the model" % number)
    if mismatches:
        raise SystemExit("FAIL %d lanes differ from the model" % mismatches)
    print("PASS %d passes of %d lanes equal the model's correlation" % (len(passes), LANES))


if __name__ == "__main__":
    main(sys.argv[1])
