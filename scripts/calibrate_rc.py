#!/usr/bin/env python3
"""Fit the flow's wire estimate to the sign-off extraction of a routed run.

Reads the routed DEF of a run and the typical-corner SPEF that sign-off extracted from it, and fits by least
squares, over every routed signal net:
  total wire capacitance = sum over layers of C(layer) * length(layer) + sum over cut layers of C(cut) * cuts
  sum of wire resistances = sum over layers of R(layer) * length(layer) + sum over cut layers of R(cut) * cuts
It writes flow/settings/rc.tcl, which gives set_layer_rc and set_wire_rc for the slow and fast corners with
sign-off's corner scaling of capacitance (the C_UNIT of sign-off's slow and fast SPEF). Cut capacitances are fitted
only to keep them out of the layers' figures; the estimate has no term for them.

Usage: calibrate_rc.py ROUTED.def TYP.spef SLOW.spef FAST.spef RUN OUTPUT.tcl
"""
import collections
import re
import sys

import numpy as np

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
CUTS = ['Via1', 'Via2', 'Via3', 'Via4']


def read_def(path):
    """Routed length by layer (um) and cut count by cut layer of every net in the NETS section."""
    lengths = collections.defaultdict(lambda: np.zeros(len(LAYERS)))
    cuts = collections.defaultdict(lambda: np.zeros(len(CUTS)))
    dbu = None
    in_nets = False
    net = None
    other_layers = collections.Counter()
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            elif line.startswith('NETS'):
                in_nets = True
                continue
            elif line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            text = line.strip()
            if text.startswith('- '):
                net = text.split()[1].replace('\\', '')
                continue
            match = re.match(r'(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)', text)
            if not match:
                continue
            layer, rest = match.groups()
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest)
            words = re.sub(r'\([^)]*\)', ' ', rest).replace(';', ' ').split()
            if len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == '*' else x1
                y1 = y0 if y1 == '*' else y1
                length = abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                if layer in LAYERS:
                    lengths[net][LAYERS.index(layer)] += length
                elif length:
                    other_layers[layer] += length
            for word in words:
                cut = re.match(r'Via(\d)', word)
                if cut and f'Via{cut.group(1)}' in CUTS:
                    cuts[net][CUTS.index(f'Via{cut.group(1)}')] += 1
                elif word not in ('RECT', 'MASK', 'VIRTUAL', 'TAPER') and not re.match(r'^-?\d+$', word):
                    raise SystemExit(f'calibrate_rc: unread word {word!r} in {text!r}')
    if dbu is None:
        raise SystemExit(f'calibrate_rc: no UNITS line in {path}')
    if other_layers:
        raise SystemExit(f'calibrate_rc: wires on layers outside {LAYERS}: {dict(other_layers)}')
    for net in lengths:
        lengths[net] /= dbu
    return lengths, cuts


def read_spef(path):
    """Total capacitance (pF, C_UNIT applied) and the sum of resistances (ohm) of every net, and the C_UNIT."""
    names = {}
    caps = {}
    resistances = {}
    c_unit = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                parts = line.split()
                if parts[2] != 'PF':
                    raise SystemExit(f'calibrate_rc: C_UNIT not in PF in {path}')
                c_unit = float(parts[1])
            elif line.startswith('*R_UNIT'):
                if line.split()[1:3] != ['1', 'OHM']:
                    raise SystemExit(f'calibrate_rc: R_UNIT not 1 OHM in {path}')
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace('\\', '')
                caps[net] = float(total)
                resistances[net] = 0.0
                section = 'net'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                section = 'other'
            elif line.startswith('*END'):
                section = None
            elif section == 'map' and line.startswith('*'):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
            elif section == 'res' and line.strip():
                resistances[net] += float(line.split()[3])
    if c_unit is None:
        raise SystemExit(f'calibrate_rc: no C_UNIT in {path}')
    return {net: cap * c_unit for net, cap in caps.items()}, resistances, c_unit


def main():
    def_path, typ_path, slow_path, fast_path, run, output = sys.argv[1:7]
    lengths, cuts = read_def(def_path)
    caps, resistances, typ_unit = read_spef(typ_path)
    if typ_unit != 1.0:
        raise SystemExit(f'calibrate_rc: the typical SPEF has C_UNIT {typ_unit}, not 1')
    corner_units = {}
    for corner, path in (('slow', slow_path), ('fast', fast_path)):
        with open(path) as handle:
            for line in handle:
                if line.startswith('*C_UNIT'):
                    corner_units[corner] = float(line.split()[1])
                    break
        if corner not in corner_units:
            raise SystemExit(f'calibrate_rc: no C_UNIT in {path}')
    nets = sorted(net for net in lengths if net in caps and lengths[net].sum() > 0)
    missing = [net for net in lengths if net not in caps]
    if len(nets) < 1000 or len(missing) > len(lengths) // 100:
        raise SystemExit(f'calibrate_rc: {len(nets)} nets matched, {len(missing)} routed nets missing from the SPEF')
    terms = np.hstack([np.array([lengths[n] for n in nets]), np.array([cuts[n] for n in nets])])
    cap = np.array([caps[n] for n in nets])
    res = np.array([resistances[n] for n in nets])
    c_fit, *_ = np.linalg.lstsq(terms, cap, rcond=None)
    r_fit, *_ = np.linalg.lstsq(terms, res, rcond=None)
    layer_c = c_fit[:len(LAYERS)] * 1e3
    layer_r = r_fit[:len(LAYERS)]
    cut_r = r_fit[len(LAYERS):]
    if (layer_c <= 0).any() or (layer_r <= 0).any() or (cut_r <= 0).any():
        raise SystemExit(f'calibrate_rc: a fitted value is not positive: C {layer_c}, R {layer_r}, cuts {cut_r}')
    error = np.abs(terms @ c_fit - cap) / np.maximum(cap, 1e-6)
    used = terms[:, :len(LAYERS)].sum(0)
    mean_c = float((layer_c * used).sum() / used.sum())
    mean_r = float((layer_r * used).sum() / used.sum())

    lines = [
        '# Wire parasitics for the flow\'s estimates, fitted to sign-off\'s extraction',
        f'# Generated by scripts/calibrate_rc.py from run {run}: {len(nets)} routed nets, median capacitance error',
        f'# {np.median(error) * 100:.1f}% of a net. Do not edit; run make calibrate-rc on a routed run to refit.',
        '#',
        '# Typical-corner fit per um of wire (the platform\'s setRC.tcl values in brackets):',
    ]
    platform = {'Metal2': (2.53519, 0.169121), 'Metal3': (1.54329, 0.182832), 'Metal4': (0.631424, 0.166454),
                'Metal5': (0.684051, 0.0857431)}
    for index, layer in enumerate(LAYERS):
        r_old, c_old = platform[layer]
        lines.append(f'#   {layer}: {layer_r[index]:.3f} ohm ({r_old:.3f}), {layer_c[index]:.4f} fF ({c_old:.4f}),'
                     f' {used[index] / 1e3:.0f} mm routed')
    for index, name in enumerate(CUTS):
        lines.append(f'#   {name}: {cut_r[index]:.2f} ohm a cut (2.00)')
    lines.append(f'# Sign-off scales capacitance by {corner_units["slow"]} at slow and {corner_units["fast"]} at fast.')
    lines.append('')
    lines.append('foreach {corner scale} {slow %s fast %s} {' % (corner_units['slow'], corner_units['fast']))
    # Metal1 carries only pin access; it takes Metal2's figures
    for index, layer in enumerate(['Metal1'] + LAYERS):
        source = max(index - 1, 0)
        lines.append(f'  set_layer_rc -corner $corner -layer {layer} -resistance {layer_r[source] * 1e-3:.4e}'
                     f' -capacitance [expr {{{layer_c[source] * 1e-3:.4e} * $scale}}]')
    for index, name in enumerate(CUTS):
        lines.append(f'  set_layer_rc -corner $corner -via {name} -resistance {cut_r[index] * 1e-3:.4e}')
    lines.append('  # Placement estimates: the length-weighted mean of the layers')
    for kind in ('-signal', '-clock'):
        lines.append(f'  set_wire_rc -corner $corner {kind} -resistance {mean_r * 1e-3:.4e}'
                     f' -capacitance [expr {{{mean_c * 1e-3:.4e} * $scale}}]')
    lines.append('}')
    with open(output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
