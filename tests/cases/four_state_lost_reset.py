#!/usr/bin/env python3
# Deliberate test input: a copy of a level's RTL in which one control register
# never takes its reset, so the output behind it stays unknown.
import re
import shutil
import sys
from pathlib import Path

# LOST RESETS
# level: file, register, output that must then be unknown
DAMAGE = {
    "fcs_ledger": ("rtl/ledger/fcs_ledger_audit_queue.sv", "initial_credits", "slice_audit_credit"),
    "fcs_sched": ("rtl/sched_tx/fcs_frame_transmitter.sv", "tx_tlast", "tx_tlast"),
    "fcs_top": ("rtl/top/fcs_axil_slave.sv", "request_valid", "s_axil_arready"),
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in DAMAGE:
        sys.exit(f"usage: {sys.argv[0]} {{{','.join(DAMAGE)}}} OUT_DIR SOURCES...")
    level, out = sys.argv[1], Path(sys.argv[2])
    target, register, port = DAMAGE[level]
    if out.exists():
        shutil.rmtree(out)

    edited = False
    for source in dict.fromkeys(sys.argv[3:]):
        copy = out / source
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = Path(source).read_text()
        if source == target:
            pattern = re.compile(rf"if \(!\w+\)( begin\s*\n\s*{register}\s*<=)")
            if len(pattern.findall(text)) != 1:
                sys.exit(f"no single reset of {register} in {source}")
            text = pattern.sub(r"if (1'b0)\1", text)
            edited = True
        copy.write_text(text)
    if not edited:
        sys.exit(f"{target} is not among the sources of {level}")
    (out / "expected").write_text(port + "\n")
    print(f"removed the reset of {register} in {target}; {port} must fail")


if __name__ == "__main__":
    main()
