#!/usr/bin/env python3
# =============================================================================
# gen_rebuild_table.py : rebuild coefficient package generator
# =============================================================================
import itertools
import sys

POLY = 0x11D
PARITY = [[0x01, 0x01], [0x01, 0x02], [0x01, 0x04], [0x01, 0x08]]


def gf_mul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        if a & 0x100:
            a ^= POLY
        b >>= 1
    return result


def gf_inv(a):
    for x in range(1, 256):
        if gf_mul(a, x) == 1:
            return x
    raise ValueError("zero has no inverse")


def generator():
    return [[1 if i == j else 0 for j in range(4)] + PARITY[i] for i in range(4)]


def invert(columns):
    g = generator()
    rows = [[g[i][k] for k in columns] + [1 if i == j else 0 for j in range(4)] for i in range(4)]
    for c in range(4):
        pivot = next((r for r in range(c, 4) if rows[r][c]), None)
        if pivot is None:
            return None
        rows[c], rows[pivot] = rows[pivot], rows[c]
        scale = gf_inv(rows[c][c])
        rows[c] = [gf_mul(x, scale) for x in rows[c]]
        for r in range(4):
            if r != c and rows[r][c]:
                factor = rows[r][c]
                rows[r] = [x ^ gf_mul(factor, y) for x, y in zip(rows[r], rows[c])]
    return [row[4:] for row in rows]


def coefficient_sets():
    for subset in itertools.combinations(range(6), 4):
        if invert(list(subset)) is None:
            sys.exit(f"banks {subset} do not determine the stripe")
    sets = []
    for target in range(4):
        for left_out in range(6):
            if left_out == target:
                continue
            sources = [k for k in range(6) if k not in (target, left_out)]
            inverse = invert(sources)
            coeff = [0] * 6
            for j, k in enumerate(sources):
                coeff[k] = inverse[j][target]
            sets.append((target, left_out, coeff))
    return sets


def main():
    lines = [
        "// =============================================================================",
        "// sbuf_coeff_pkg.sv : rebuild coefficients, written by gen_rebuild_table.py",
        "// =============================================================================",
        "",
        "package sbuf_coeff_pkg;",
        "",
        "  // coefficient of bank k in bits 8k+7:8k, banks D0 D1 D2 D3 P0 P1",
        "  function automatic logic [47:0] rebuild_coeff(input logic [1:0] target, input logic [2:0] left_out);",
        "    logic [47:0] coeff;",
        "    coeff = 48'h0;",
        "    case ({target, left_out})",
    ]
    for target, left_out, coeff in coefficient_sets():
        # P0 is never the bank left out: only data banks can be taken by direct reads
        if left_out == 4:
            continue
        value = "".join(f"{c:02x}" for c in reversed(coeff))
        lines.append(f"      {{2'd{target}, 3'd{left_out}}}: coeff = 48'h{value};")
    lines += [
        "      default: coeff = 48'h0;",
        "    endcase",
        "    return coeff;",
        "  endfunction",
        "",
        "endpackage",
    ]
    out = sys.argv[1] if len(sys.argv) > 1 else "rtl/sbuf_coeff_pkg.sv"
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
