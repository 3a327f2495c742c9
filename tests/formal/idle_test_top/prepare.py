#!/usr/bin/env python3
"""Release 1.8's top level and the RTL's, their units turned into ports, for the comparison of the idle check.

Usage: prepare.py ROOT WORK rtl|bad LIBERTY..
"""
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

LABEL = 'idle_test_top'
CHANGED = ['ring_slice', 'readback_responder', 'pixel_front_end', 'sram_2p_256x16', 'sram_2p_256x32', 'kasungu_ate']
KEPT = ['kasungu_ate', 'pixel_front_end', 'sram_2p_256x16', 'sram_2p_256x32']
SELF_TEST = ['memory_test', 'memory_test_port', 'memory_test_compare']

# Units with a proof of their own at 8 segments, whose local parameters differ between the releases
PROVED = ['ring_slice', 'readback_responder']

# Self-test outputs that reach a compared pin, at the values of the unit proof
HELD = ['u_memory_test.hold']
HELD += [f'u_lane{lane}_memory_test_port.{pin}' for lane in (0, 1) for pin in ('test_select', 'test_rd_en', 'test_wr_en')]

# Inputs that only the RTL's units have: those of the self-test units, and the read-back responder's
# memory test items, which its proof leaves free
UNCOMPARED = re.compile(r'(u_memory_test|u_lane[01]_memory_test_(port|compare))[.]\w+'
                        r'|u_readback_responder[.]test_(status|failure)')


def fail(text):
    sys.exit(f'{LABEL} FAIL: {text}')


def yosys(work, name, script):
    (work / f'{name}.ys').write_text(script)
    result = subprocess.run(['yosys', '-q', '-e', 'did not match', '-l', f'{name}.log', '-s', f'{name}.ys'],
                            cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        fail(f'yosys ended with {result.returncode} (see {work}/{name}.log)')


def module_lines(rtlil, module):
    inside = False
    for line in rtlil.splitlines():
        if line == f'module \\{module}':
            inside = True
        elif inside and line == 'end':
            return
        elif inside:
            yield line.split()


def ports(rtlil, module):
    found = {}
    for words in module_lines(rtlil, module):
        if words[:1] == ['wire'] and ('input' in words or 'output' in words):
            width = int(words[words.index('width') + 1]) if 'width' in words else 1
            direction = 'input' if 'input' in words else 'output'
            found[words[-1].lstrip('\\')] = (direction, width)
    return found


def units(rtlil, module):
    found = {}
    name = None
    for words in module_lines(rtlil, module):
        if words[:1] == ['cell']:
            name = None if words[1].startswith('$') else words[2].lstrip('\\')
            if name:
                found[name] = {'type': words[1].lstrip('\\')}
        elif name and words[:1] == ['parameter']:
            found[name][words[1].lstrip('\\')] = ' '.join(words[2:])
        elif words[:1] == ['end']:
            name = None
    return found


def main():
    if len(sys.argv) < 5 or sys.argv[3] not in ('rtl', 'bad'):
        sys.exit(__doc__)
    root, work, variant = Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve(), sys.argv[3]
    libraries = [Path(name).resolve() for name in sys.argv[4:]]
    here = root / 'tests/formal' / LABEL

    # Sources
    # A unit that both tops share must be release 1.8's, byte for byte.
    shutil.rmtree(work, ignore_errors=True)
    for side in ('released', 'current'):
        (work / side).mkdir(parents=True)
    for line in (here / 'unchanged.sha256').read_text().splitlines():
        if line.startswith('#'):
            continue
        digest, name = line.split()
        source = root / name
        if not source.is_file() or hashlib.sha256(source.read_bytes()).hexdigest() != digest:
            fail(f'{name} is not release 1.8\'s, so the two tops cannot share it')
        shutil.copy(source, work / 'released')
    for module in CHANGED:
        text = (root / f'tests/cases/{module}_release18.sv').read_text()
        text, count = re.subn(rf'^module {module}_release18\b', f'module {module}', text, count=1, flags=re.M)
        if count != 1:
            fail(f'tests/cases/{module}_release18.sv has no module {module}_release18')
        (work / 'released' / f'{module}.sv').write_text(text)
    for source in sorted((root / 'rtl').glob('*.sv')):
        shutil.copy(source, work / 'current')
    if variant == 'bad':
        result = subprocess.run(['patch', '--quiet', '--forward', '--fuzz=3', 'kasungu_ate.sv', str(here / 'bad.patch')],
                                cwd=work / 'current', capture_output=True, text=True)
        if result.returncode != 0:
            fail(f'bad.patch does not apply to rtl/kasungu_ate.sv: {result.stdout.strip()}')

    # Units as ports
    # Each unit but the front end and the SRAM wrappers becomes inputs for its outputs and outputs for its
    # inputs, so the two tops share its outputs and its inputs are compared.
    reads = ''.join(f'read_liberty -lib {library}\n' for library in libraries)
    for side in ('released', 'current'):
        files = sorted(path.name for path in (work / side).glob('*.sv'))
        boxed = [name[:-3] for name in files if name[:-3] not in KEPT]
        yosys(work, f'{side}_units', f'''{reads}
read_slang --top kasungu_ate {' '.join(f'--blackboxed-module {name}' for name in boxed)} \\
  {' '.join(f'{side}/{name}' for name in files)}
rename kasungu_ate {side}
hierarchy -top {side}
proc
check -assert
write_rtlil {side}_units.il
expose -evert {' '.join(f'{side}/t:{name}' for name in boxed)}
write_rtlil {side}_ports.il
''')

    # Shared units
    released_units = units((work / 'released_units.il').read_text(), 'released')
    current_units = units((work / 'current_units.il').read_text(), 'current')
    for name, unit in released_units.items():
        other = current_units.get(name, {'type': 'missing'})
        if unit['type'] in PROVED:
            unit = {'type': unit['type'], 'SEGMENTS': '8'}
            other = {key: value for key, value in other.items() if key in unit}
        if other != unit:
            fail(f'unit {name} is {other} in the RTL and {unit} in release 1.8')
    for name, unit in current_units.items():
        if name not in released_units and unit['type'] not in SELF_TEST:
            fail(f'unit {name} ({unit["type"]}) of the RTL is neither release 1.8\'s nor a self-test unit')

    # Ports of one top alone
    released = ports((work / 'released_ports.il').read_text(), 'released')
    current = ports((work / 'current_ports.il').read_text(), 'current')
    for name, shape in released.items():
        if current.get(name) != shape:
            fail(f'port {name} of release 1.8, {shape}, is {current.get(name)} in the RTL')
    for name in HELD:
        if current.get(name, ('', 0))[0] != 'input':
            fail(f'{name} is no self-test output in the RTL')
    free = [(name, width) for name, (direction, width) in current.items()
            if name not in released and direction == 'input' and name not in HELD]
    uncompared = [name for name, (direction, _) in current.items() if name not in released and direction == 'output']
    for name in uncompared:
        if not UNCOMPARED.fullmatch(name):
            fail(f'{name} is an input that only the RTL has, but not one of a self-test unit or item')

    # The RTL's self-test outputs are held, and release 1.8's top gets the RTL's other extra inputs, unread
    held = ''.join(f'delete -input w:{name}\nconnect -set \\{name} 0\n' for name in HELD)
    dropped = ''.join(f'delete -output w:{name}\n' for name in uncompared)
    added = ''.join(f'add -input \\{name} {width}\n' for name, width in free)
    yosys(work, 'current_top', f'''{reads}
read_rtlil current_ports.il
cd current
{held}{dropped}cd
rename current kasungu_ate
write_verilog -noattr current.sv
''')
    yosys(work, 'released_top', f'''{reads}
read_rtlil released_ports.il
cd released
{added}cd
rename released kasungu_ate
write_verilog -noattr released.sv
''')
    print(f'  {len(HELD)} self-test outputs held, {len(free)} inputs of the RTL alone left free and unread '
          f'by release 1.8, {len(uncompared)} inputs of the self-test units and items not compared')


if __name__ == '__main__':
    main()
