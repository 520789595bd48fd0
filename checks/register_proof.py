#!/usr/bin/env python3
"""Register-by-register proof of a routed netlist against the RTL.

Both designs are read flat by Yosys. Every register is cut and paired by name,
so its present state is one free input shared by the two designs, and each
register's next state, each output and each SRAM input pin becomes a compare
point of one combinational miter. ABC sweeps the miter and builds a BDD of
every point that the sweep leaves, and a point is proved only where its
difference comes out constant 0. scan_en is held at 0.

The netlist's SDFH flop holds the complement of (SE ? SI : D) and drives it on
QN. A flop behind an ICG loads where ENA or SE is high.
"""
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

TIED = {'scan_en': 0}
SEQUENTIAL = ('SDFH', 'ICG', 'TAPCELL')
COMBINATIONAL_LIBS = ('SIMPLE', 'AO', 'OA', 'INVBUF')

# assertions and hierarchy notes, which drive nothing
NO_LOGIC = ('$scopeinfo', '$check', '$print')

SRAM_STUBS = """\
(* blackbox *) module fakeram7_128x64(input clk, output [63:0] rd_out, input we_in, input ce_in,
  input [6:0] addr_in, input [63:0] wd_in); endmodule
(* blackbox *) module fakeram_256x64(input clk, output [63:0] rd_out, input we_in, input ce_in,
  input [7:0] addr_in, input [63:0] wd_in); endmodule
"""

# The metal revision instantiates the kit's tie cells in the RTL.
TIE_STUBS = """\
module TIEHIx1_ASAP7_75t_L(output H); assign H = 1'b1; endmodule
module TIELOx1_ASAP7_75t_L(output L); assign L = 1'b0; endmodule
"""

CELL_PINS = {
    'SDFH': 'input CLK, input D, input SE, input SI, output QN',
    'ICG': 'input CLK, input ENA, input SE, output GCLK',
    'TAPCELL': '',
}

TABLES = {
    '$_NOT_': ['0 1'], '$_BUF_': ['1 1'],
    '$_AND_': ['11 1'], '$_OR_': ['1- 1', '-1 1'],
    '$_XOR_': ['10 1', '01 1'], '$_XNOR_': ['00 1', '11 1'],
    '$_NAND_': ['0- 1', '-0 1'], '$_NOR_': ['00 1'],
    '$_ANDNOT_': ['10 1'], '$_ORNOT_': ['1- 1', '-0 1'],
    '$_MUX_': ['1-0 1', '-11 1'],
}


class ProofError(Exception):
    pass


def run(command, log, timeout):
    with open(log, 'w') as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ProofError(f'{command[0]} timed out after {timeout} s, log in {log}')
    if result.returncode != 0:
        raise ProofError(f'{command[0]} exit {result.returncode}, log in {log}')


def netlist_cells(netlist):
    names = set(re.findall(r'^\s*((?:SDFH|ICG|TAPCELL)\w*_ASAP7_75t_\w+)\s', open(netlist).read(), re.M))
    stubs = []
    for name in sorted(names):
        kind = next(k for k in SEQUENTIAL if name.startswith(k))
        stubs.append(f'(* blackbox *) module {name}({CELL_PINS[kind]}); endmodule')
    return '\n'.join(stubs) + '\n'


def read_designs(args, work):
    with open(os.path.join(work, 'srams.v'), 'w') as f:
        f.write(SRAM_STUBS)
    with open(os.path.join(work, 'ties.v'), 'w') as f:
        f.write(TIE_STUBS)
    with open(os.path.join(work, 'cells.v'), 'w') as f:
        f.write(netlist_cells(args.netlist))

    list_dir = os.path.dirname(os.path.abspath(args.file_list))
    sources = []
    for line in open(args.file_list):
        line = re.sub(r'(//|#).*', '', line).strip()
        if not line:
            continue
        path = line if os.path.exists(line) else os.path.join(list_dir, line)
        if not os.path.exists(path):
            raise ProofError(f'source {line} of {args.file_list} not found')
        sources.append(os.path.abspath(path))
    include = os.path.dirname(sources[0])

    with open(os.path.join(work, 'rtl.ys'), 'w') as f:
        f.write(f'read_slang --top {args.top} -I{include} {" ".join(sources)} {work}/srams.v {work}/ties.v\n'
                f'hierarchy -top {args.top}\nproc\nflatten\nopt_clean\nmemory -nomap\nmemory_map\n'
                f'opt -keepdc\ntechmap\nopt -keepdc -fast\nwrite_json {work}/rtl.json\n')

    libraries = []
    for group in COMBINATIONAL_LIBS:
        found = sorted(glob.glob(os.path.join(args.liberty_dir, f'asap7sc7p5t_{group}_*_TT_*.lib*')))
        if not found:
            raise ProofError(f'no {group} Liberty at TT in {args.liberty_dir}')
        libraries += found
    with open(os.path.join(work, 'net.ys'), 'w') as f:
        for library in libraries:
            f.write(f'read_liberty -ignore_miss_dir {library}\n')
        f.write(f'read_verilog {work}/cells.v\nread_verilog {work}/srams.v\n'
                f'read_verilog {os.path.abspath(args.netlist)}\nhierarchy -top {args.top}\n'
                f'flatten\nopt_clean\nwrite_json {work}/net.json\n')

    for name in ('rtl', 'net'):
        run(['yosys', '-q', '-l', f'{work}/{name}.log', f'{work}/{name}.ys'], f'{work}/{name}_run.log', args.timeout)
    return (json.load(open(f'{work}/rtl.json'))['modules'][args.top],
            json.load(open(f'{work}/net.json'))['modules'][args.top])


def bit_names(module):
    names = {}
    for name, net in module['netnames'].items():
        if net.get('hide_name', 0):
            continue
        bits = net['bits']
        offset = net.get('offset', 0)
        for i, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            index = offset + len(bits) - 1 - i if net.get('upto', 0) else offset + i
            names.setdefault(bit, []).append(name if len(bits) == 1 else f'{name}[{index}]')
    return names


class Design:
    def __init__(self, module, tag):
        self.tag = tag
        self.driver = {}
        self.registers = {}
        self.state = {}
        self.inputs = {}
        self.sinks = {}
        self.names = bit_names(module)
        for name, port in module['ports'].items():
            bits = port['bits']
            for i, bit in enumerate(bits):
                label = name if len(bits) == 1 else f'{name}[{i}]'
                if port['direction'] == 'input':
                    self.inputs[bit] = label
                elif port['direction'] == 'output' and name != 'scan_out':
                    self.sinks['port:' + label] = bit
        for cell_name, cell in module['cells'].items():
            if not cell['type'].startswith('fakeram'):
                continue
            for pin, bits in cell['connections'].items():
                if pin == 'rd_out':
                    for i, bit in enumerate(bits):
                        self.inputs[bit] = f'{cell_name}.rd_out[{i}]'
                elif pin != 'clk':
                    for i, bit in enumerate(bits):
                        self.sinks[f'pin:{cell_name}.{pin}' + (f'[{i}]' if len(bits) > 1 else '')] = bit


def register_type(kind):
    """Reset and enable of a rising-edge register with a synchronous reset or none."""
    match = re.match(r'\$_(SDFFCE|SDFFE|SDFF|DFFE|DFF)_([PN]+)([01]?)([PN]?)_$', kind)
    if not match:
        return None
    base, polarities, value, enable = match.groups()
    if polarities[0] != 'P':
        return None
    if base == 'DFF' and polarities == 'P' and not value:
        return (False, False, None, None, None)
    if base == 'DFFE' and len(polarities) == 2 and not value:
        return (False, False, None, polarities[1], None)
    if base == 'SDFF' and len(polarities) == 2 and value and not enable:
        return (True, False, polarities[1], None, value)
    if base in ('SDFFE', 'SDFFCE') and len(polarities) == 2 and value and enable:
        return (True, base == 'SDFFCE', polarities[1], enable, value)
    return None


def build_rtl(module, netlist_registers):
    design = Design(module, 'g')
    for cell_name, cell in module['cells'].items():
        kind, pins = cell['type'], cell['connections']
        if kind.startswith('fakeram') or kind in NO_LOGIC:
            continue
        if 'DFF' in kind:
            design_type = register_type(kind)
            if design_type is None:
                raise ProofError(f'RTL register {cell_name} of type {kind} is not modelled')
            candidates = design.names.get(pins['Q'][0])
            if not candidates:
                raise ProofError(f'RTL register {cell_name} has no name')
            paired = [c for c in candidates if c in netlist_registers]
            name = paired[0] if paired else candidates[0]
            design.state[pins['Q'][0]] = (name, False)
            design.registers[name] = (design_type, pins)
        elif kind in TABLES:
            design.driver[pins['Y'][0]] = (kind, pins)
        else:
            raise ProofError(f'RTL cell {cell_name} of type {kind} is not modelled')
    return design


def build_netlist(module):
    design = Design(module, 'n')
    enables = {}
    for cell in module['cells'].values():
        if cell['type'].startswith('ICG'):
            pins = cell['connections']
            enables[pins['GCLK'][0]] = (pins['ENA'][0], pins['SE'][0])
    for cell_name, cell in module['cells'].items():
        kind, pins = cell['type'], cell['connections']
        if kind.startswith(('fakeram', 'ICG', 'TAPCELL')) or kind in NO_LOGIC:
            continue
        if kind.startswith('SDFH'):
            name = re.sub(r'\$_[A-Z0-9_]+_$', '', cell_name)
            clock = pins['CLK'][0]
            if clock in enables:
                enable = enables[clock]
            elif clock in design.inputs:
                enable = None
            else:
                raise ProofError(f'clock of {cell_name} comes from neither a clock gate nor a port')
            design.state[pins['QN'][0]] = (name, True)
            design.registers[name] = (pins, enable)
        elif kind in TABLES:
            design.driver[pins['Y'][0]] = (kind, pins)
        else:
            raise ProofError(f'netlist cell {cell_name} of type {kind} is not modelled')
    return design


class Miter:
    def __init__(self):
        self.lines = []
        self.inputs = set()
        self.count = 0

    def fresh(self):
        self.count += 1
        return f't_{self.count}'

    def gate(self, out, ins, table):
        self.lines.append('.names ' + ' '.join(ins + [out]))
        self.lines.extend(table)

    def input(self, name):
        key = 'i_' + re.sub(r'[^A-Za-z0-9_.\[\]]', '_', name)
        self.inputs.add(key)
        return key

    def mux(self, select, one, zero):
        out = self.fresh()
        self.gate(out, [zero, one, select], TABLES['$_MUX_'])
        return out

    def invert(self, signal):
        out = self.fresh()
        self.gate(out, [signal], ['0 1'])
        return out


def emit(design, miter, points):
    done = {}

    def leaf(bit):
        if bit in (0, '0'):
            return 'c0'
        if bit in (1, '1'):
            return 'c1'
        if isinstance(bit, str):
            return miter.input(f'{design.tag}_undefined_{miter.fresh()}')
        if bit in design.state:
            name, inverted = design.state[bit]
            signal = miter.input('register:' + name)
            return miter.invert(signal) if inverted else signal
        if bit in design.inputs:
            label = design.inputs[bit]
            if label in TIED:
                return 'c1' if TIED[label] else 'c0'
            return miter.input(label)
        raise ProofError(f'{design.tag}: bit {bit} ({design.names.get(bit)}) has no driver')

    def signal(bit):
        if bit in done:
            return done[bit]
        if isinstance(bit, str) or bit not in design.driver:
            done[bit] = leaf(bit)
            return done[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in done:
                stack.pop()
                continue
            kind, pins = design.driver[top]
            order = ['A', 'B', 'S'] if kind == '$_MUX_' else [p for p in ('A', 'B') if p in pins]
            pending = [pins[p][0] for p in order
                       if pins[p][0] not in done and not isinstance(pins[p][0], str) and pins[p][0] in design.driver]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            ins = [done[pins[p][0]] if pins[p][0] in done else signal(pins[p][0]) for p in order]
            out = f'{design.tag}_{top}'
            miter.gate(out, ins, TABLES[kind])
            done[top] = out
        return done[bit]

    outputs = {}
    for point in points:
        if point.startswith(('port:', 'pin:')):
            outputs[point] = signal(design.sinks[point])
            continue
        present = miter.input('register:' + point)
        if design.tag == 'g':
            (synchronous, clock_enable_only, reset_polarity, enable_polarity, reset_value), pins = \
                design.registers[point]
            after = signal(pins['D'][0])
            if synchronous:
                reset = signal(pins['R'][0])
                if reset_polarity == 'N':
                    reset = miter.invert(reset)
                value = 'c1' if reset_value == '1' else 'c0'
                if clock_enable_only:
                    after = miter.mux(reset, value, after)
            if enable_polarity:
                enable = signal(pins['E'][0])
                if enable_polarity == 'N':
                    enable = miter.invert(enable)
                after = miter.mux(enable, after, present)
            if synchronous and not clock_enable_only:
                after = miter.mux(reset, value, after)
        else:
            pins, enable = design.registers[point]
            after = miter.mux(signal(pins['SE'][0]), signal(pins['SI'][0]), signal(pins['D'][0]))
            if enable is not None:
                load = miter.fresh()
                miter.gate(load, [signal(enable[0]), signal(enable[1])], TABLES['$_OR_'])
                after = miter.mux(load, after, present)
        outputs[point] = after
    return outputs


def constant_zero_outputs(path, names):
    proved = set()
    lines = open(path).read().replace('\\\n', ' ').splitlines()
    for i, line in enumerate(lines):
        words = line.split()
        if len(words) != 2 or words[0] != '.names' or words[1] not in names:
            continue
        cover = []
        for row in lines[i + 1:]:
            if row.startswith('.'):
                break
            if row.strip():
                cover.append(row.strip())
        if all(row == '0' for row in cover):
            proved.add(words[1])
    return proved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--file-list', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--top', default='tsu')
    parser.add_argument('--timeout', type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    work = os.path.abspath(args.out)
    start = time.time()

    try:
        rtl_module, net_module = read_designs(args, work)
        netlist = build_netlist(net_module)
        rtl = build_rtl(rtl_module, netlist.registers)
        only_rtl = sorted(set(rtl.registers) - set(netlist.registers))
        only_netlist = sorted(set(netlist.registers) - set(rtl.registers))
        if only_rtl or only_netlist:
            raise ProofError(f'registers not paired by name: {len(only_rtl)} in the RTL only {only_rtl[:5]}, '
                             f'{len(only_netlist)} in the netlist only {only_netlist[:5]}')
        sinks = sorted(set(rtl.sinks) | set(netlist.sinks))
        unmatched = [s for s in sinks if s not in rtl.sinks or s not in netlist.sinks]
        if unmatched:
            raise ProofError(f'outputs or SRAM pins in one design only: {unmatched[:5]}')
        points = sorted(netlist.registers) + sinks

        miter = Miter()
        golden = emit(rtl, miter, points)
        revised = emit(netlist, miter, points)
        names = []
        for i, point in enumerate(points):
            names.append(f'o_{i}')
            miter.gate(names[-1], [golden[point], revised[point]], TABLES['$_XOR_'])
        with open(f'{work}/miter.blif', 'w') as f:
            f.write('.model miter\n.inputs ' + ' '.join(sorted(miter.inputs)) + '\n')
            f.write('.outputs ' + ' '.join(names) + '\n.names c0\n.names c1\n1\n')
            f.write('\n'.join(miter.lines) + '\n.end\n')

        script = (f'read_blif {work}/miter.blif; strash; print_stats; fraig -C 1000; print_stats; '
                  f'collapse; print_stats; write_blif {work}/proved.blif')
        run(['yosys-abc', '-c', script], f'{work}/abc.log', args.timeout)
        proved = constant_zero_outputs(f'{work}/proved.blif', set(names))
    except ProofError as error:
        print(f'FAIL register_proof: cannot run: {error}')
        return 1

    failed = [point for name, point in zip(names, points) if name not in proved]
    with open(f'{work}/points.txt', 'w') as f:
        for name, point in zip(names, points):
            f.write(f'{"proved" if name in proved else "DIFFERS"} {point}\n')
    registers = len(netlist.registers)
    outputs = sum(1 for p in sinks if p.startswith('port:'))
    pins = len(sinks) - outputs
    summary = (f'{registers} register next states, {outputs} outputs and {pins} SRAM input pins, '
               f'scan_en held at 0, {time.time() - start:.0f} s')
    if failed:
        print(f'FAIL register_proof: {len(failed)} of {len(points)} points differ or are not proved '
              f'({", ".join(failed[:8])}{" and more" if len(failed) > 8 else ""}); {summary}; '
              f'list in {work}/points.txt')
        return 1
    print(f'PASS register_proof: all {len(points)} points proved equal to the RTL: {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
