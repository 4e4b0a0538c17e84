"""The RDI patch with the DS3 set term taken from the X-bit instead of its inverse

spare_patch.py must find that the patched netlist's ev3_rdi_value differs from the new synthesis.
"""

import importlib.util
from pathlib import Path

spec = importlib.util.spec_from_file_location('rdi_patch', Path(__file__).resolve().parents[2] / 'eco' / 'rdi_patch.py')
base = importlib.util.module_from_spec(spec)
spec.loader.exec_module(base)

function_anchors = base.function_anchors
STRUCTURAL_ANCHORS = base.STRUCTURAL_ANCHORS
REDRIVE = base.REDRIVE
PIN_INTERCEPTS = base.PIN_INTERCEPTS
CRITICAL = base.CRITICAL
new_registers = base.new_registers


def cells():
    out = []
    for name, kind, pins in base.cells():
        if name == 'x_set':
            pins = dict(pins, B='OVH')
        out.append((name, kind, pins))
    return out
