#!/usr/bin/env python3

import re
import sys

RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
ASSIGN = re.compile(r'^([\w\[\]\.]+):(\S+)$')
ERROR = re.compile(r'^\s+(.+)$')

# message model: channel slot, CHI or CXL channel name by opcode
CHANNELS = {
    'reqq': lambda op: 'CHI.RXREQ',
    'chisnp': lambda op: 'CHI.TXSNP',
    'chicomp': lambda op: 'CHI.TXDAT' if op == 'CompData' else 'CHI.TXRSP',
    'chisnpresp': lambda op: 'CHI.RXDAT' if op == 'SnpRespData' else 'CHI.RXRSP',
    'chiack': lambda op: 'CHI.RXDAT' if op == 'CopyBackWrData' else 'CHI.RXRSP',
    'h2d': lambda op: 'CXL.H2D_RSP' if op.startswith('GO') else 'CXL.H2D_REQ',
    'h2ddata': lambda op: 'CXL.H2D_DATA',
    'd2hreq': lambda op: 'CXL.D2H_REQ',
    'd2hrsp': lambda op: 'CXL.D2H_RSP',
    'd2hdata': lambda op: 'CXL.D2H_DATA',
}
QUEUES = {'h2d': 'h2dcount', 'reqq': 'reqcount'}
FIELDS = ('node', 'state', 'data', 'dirty', 'resperr', 'go', 'flag')
FIELD_NAMES = {'flag': 'poison_or_bogus', 'resperr': 'resperr'}


def read_trace(lines):
    """Yield (rule, parameters, assignments, error) for each fired rule."""
    error = None
    in_trace = False
    rule = None
    params = ''
    assigns = {}
    expect_error = False
    for line in lines:
        line = line.rstrip('\n')
        if line.startswith('The following is the error trace for the error:'):
            expect_error = True
            continue
        if expect_error and line.strip():
            error = line.strip()
            expect_error = False
            continue
        if line.startswith('Startstate'):
            in_trace = True
            rule = 'start'
            params = ''
            assigns = {}
            continue
        if not in_trace:
            continue
        if line.startswith('End of the error trace'):
            yield rule, params, assigns, error
            return
        if line.startswith('----------'):
            yield rule, params, assigns, error
            rule = None
            continue
        match = RULE.match(line)
        if match:
            rule, params, assigns = match.group(1), match.group(2).strip(', '), {}
            continue
        match = ASSIGN.match(line)
        if match:
            assigns[match.group(1)] = match.group(2)


def message_events(trace):
    state = {}
    step = 0
    error = None
    for rule, params, assigns, error in trace:
        if rule is None:
            continue
        before = dict(state)
        state.update(assigns)
        if rule != 'start':
            step += 1
        for name, value in sorted(assigns.items()):
            match = re.match(r'^(\w+)(?:\[(Node_\d|\d)\])?\.op$', name)
            if not match or value in ('CHI_NONE', 'CXL_NONE', 'Undefined'):
                continue
            channel, index = match.group(1), match.group(2)
            if channel not in CHANNELS:
                continue
            if channel in QUEUES:
                count = int(state.get(QUEUES[channel], '0'))
                if int(before.get(QUEUES[channel], '0')) >= count or index != str(count - 1):
                    continue
            elif before.get(name) == value:
                continue
            prefix = name[:-3]
            words = [str(step), CHANNELS[channel](value), value]
            if index and index.startswith('Node_'):
                words.append('node=' + index[5:])
            for field in FIELDS:
                field_value = state.get(prefix + '.' + field, 'Undefined')
                if field_value.startswith('Node_'):
                    field_value = field_value[5:]
                if field_value != 'Undefined':
                    words.append('%s=%s' % (FIELD_NAMES.get(field, field), field_value))
            yield ' '.join(words)
    if error:
        yield '# expected failure: ' + error


def pipeline_events(trace):
    """Inputs that entered stage 1, and host and mesh events, by cycle."""
    cycle = 0
    error = None
    left = {}
    events = []
    for rule, params, assigns, error in trace:
        if rule is None or rule == 'start':
            continue
        if rule == 'cycle':
            values = dict(p.split(': ') for p in params.split(', '))
            if 'requestsleft' in assigns and assigns['requestsleft'] != left.get('requestsleft'):
                events.append((cycle, 'CHI.RXREQ ReadUnique line=%s' % values['reqin']))
            if 'snoopsleft' in assigns and assigns['snoopsleft'] != left.get('snoopsleft'):
                events.append((cycle, 'CXL.H2D_REQ SnpInv line=%s' % values['snpin']))
            left.update({k: v for k, v in assigns.items() if k.endswith('left')})
            cycle += 1
        elif rule == 'GO':
            # The rule is the GO in the response stage, which it reached two
            # cycles after the port.
            events.append((cycle - 2, 'CXL.H2D_RSP GO entry=%s' % params.replace(': ', '=').replace(', ', ',')))
        elif rule == 'CompAck':
            events.append((cycle, 'CHI.RXRSP CompAck entry=%s' % params.replace(': ', '=').replace(', ', ',')))
        elif rule == 'snoop response':
            events.append((cycle, 'CHI.RXRSP SnpResp tracker=%s' % params.split(': ')[1]))
    for event_cycle, text in sorted(events, key=lambda event: event[0]):
        yield '%d %s' % (event_cycle, text)
    if error:
        yield '# expected failure: ' + error


if __name__ == '__main__':
    kind, log = sys.argv[1], sys.argv[2]
    with open(log) as handle:
        trace = list(read_trace(handle))
    if not trace:
        sys.exit('%s: no counterexample in the log' % log)
    events = message_events(trace) if kind == 'messages' else pipeline_events(trace)
    for event in events:
        print(event)
