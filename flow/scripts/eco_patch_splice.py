"""Splice the patch's routed nets into the patched DEF (the patch route of eco_patch_route.tcl).

Usage: eco_patch_splice.py PATCHED_DEF ROUTED_DEF NETS OUT_DEF

PATCHED_DEF is the whole design from the ECO's legalized database, in which the patch's nets have no wires;
ROUTED_DEF is the scratch session's DEF, in which only those nets are regular. Each listed net's entry in the
NETS section is replaced by the routed one, and vias that the router generated are added to VIAS. The
placement blockages are written as soft and partial, which the DEF reader refuses; they keep PARTIAL alone
here, and the finishing session makes them soft again. Exits non-zero if a listed net is missing or unrouted.
"""
import sys


def sections(lines):
    """Start and end line of each top-level section."""
    spans = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[1] != 'DESIGN' and words[0] == 'END' and words[1] in spans:
            spans[words[1]] = (spans[words[1]][0], index)
        elif words and words[0] in ('VIAS', 'NETS', 'SPECIALNETS', 'COMPONENTS', 'PINS', 'BLOCKAGES') \
                and not line.startswith(' '):
            spans[words[0]] = (index, None)
    return spans


def entries(lines, span):
    """Entries of a section, by name: each starts with '- name' and ends with a line ending in ';'."""
    found = {}
    order = []
    index = span[0] + 1
    while index < span[1]:
        line = lines[index]
        if line.lstrip().startswith('- '):
            name = line.split()[1]
            end = index
            while not lines[end].rstrip().endswith(';'):
                end += 1
            found[name] = lines[index:end + 1]
            order.append(name)
            index = end + 1
        else:
            index += 1
    return found, order


def main():
    patched_path, routed_path, nets_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read().split('\n')
    routed = open(routed_path).read().split('\n')
    names = [name for name in open(nets_path).read().split() if name]
    patched_spans = sections(patched)
    routed_spans = sections(routed)
    for need in ('NETS', 'VIAS'):
        if need not in patched_spans or patched_spans[need][1] is None:
            sys.exit(f'{patched_path}: no {need} section')
        if need not in routed_spans or routed_spans[need][1] is None:
            sys.exit(f'{routed_path}: no {need} section')
    routed_nets, _ = entries(routed, routed_spans['NETS'])
    patched_nets, net_order = entries(patched, patched_spans['NETS'])
    failures = []
    for name in names:
        if name not in patched_nets:
            failures.append(f'{name}: not in {patched_path}')
        elif name not in routed_nets:
            failures.append(f'{name}: not in {routed_path}')
        elif not any('ROUTED' in line for line in routed_nets[name]):
            failures.append(f'{name}: no wires in {routed_path}')
    if failures:
        sys.exit('\n'.join(failures[:20]) + f'\n{len(failures)} nets failed')
    for name in names:
        patched_nets[name] = routed_nets[name]
    patched_vias, via_order = entries(patched, patched_spans['VIAS'])
    routed_vias, routed_via_order = entries(routed, routed_spans['VIAS'])
    for name in routed_via_order:
        if name in patched_vias:
            if patched_vias[name] != routed_vias[name]:
                sys.exit(f'via {name} differs between the two DEFs')
        else:
            patched_vias[name] = routed_vias[name]
            via_order.append(name)

    def section(keyword, found, order):
        body = [f'{keyword} {len(order)} ;']
        for name in order:
            body.extend(found[name])
        body.append(f'END {keyword}')
        return body

    out = []
    index = 0
    while index < len(patched):
        line = patched[index]
        words = line.split()
        if words and words[0] == 'VIAS' and index == patched_spans['VIAS'][0]:
            out.extend(section('VIAS', patched_vias, via_order))
            index = patched_spans['VIAS'][1] + 1
        elif words and words[0] == 'NETS' and index == patched_spans['NETS'][0]:
            out.extend(section('NETS', patched_nets, net_order))
            index = patched_spans['NETS'][1] + 1
        else:
            out.append(line.replace('+ SOFT + PARTIAL', '+ PARTIAL'))
            index += 1
    open(out_path, 'w').write('\n'.join(out))
    print(f'spliced {len(names)} nets and {len(via_order) - len(entries(patched, patched_spans["VIAS"])[1])} '
          f'generated vias into {out_path}')


if __name__ == '__main__':
    main()
