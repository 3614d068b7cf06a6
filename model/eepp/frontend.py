# Correlation, event metrics and ranking
import numpy as np

from .code import BITS, SUB_BLOCK, SUB_BLOCKS

KEEP = 16
NO_EVENT = -(1 << 40)


def symbols(decisions):
    return 2 * np.asarray(decisions, dtype=np.int64) - 1


def residual(samples, symbol, taps):
    error = np.asarray(samples, dtype=np.int64).copy()
    for index, tap in enumerate(taps):
        error[index:] -= tap * symbol[:BITS - index]
    return error


def matched(error, taps):
    output = np.zeros(BITS, dtype=np.int64)
    for index, tap in enumerate(taps):
        output[:BITS - index] += tap * error[index:]
    return output


def flipped_bits(mask):
    return [bit for bit in range(3) if (mask >> bit) & 1]


def event_metrics(symbol, correlation, config):
    # Score every event everywhere
    padded_symbol = np.concatenate([symbol, np.zeros(3, dtype=np.int64)])
    padded_correlation = np.concatenate([correlation, np.zeros(3, dtype=np.int64)])
    metrics = np.full((8, BITS), NO_EVENT, dtype=np.int64)
    positions = np.arange(BITS)
    for event in range(8):
        mask = config.masks[event]
        if not mask & 1:
            continue
        bits = flipped_bits(mask)
        valid = positions + bits[-1] < BITS
        reference = padded_symbol[positions] * (-1 if (config.signs[event] & 1) else 1)
        total = np.zeros(BITS, dtype=np.int64)
        for bit in bits:
            sign = -1 if (config.signs[event] >> bit) & 1 else 1
            valid &= padded_symbol[positions + bit] * sign == reference
            total += padded_symbol[positions + bit] * padded_correlation[positions + bit]
        value = -total - config.energies[event]
        value = np.clip(value >> config.metric_shift, -2048, 2047)
        metrics[event] = np.where(valid, value, NO_EVENT)
    return metrics


def best_events(metrics):
    event = np.argmax(metrics, axis=0)
    metric = metrics[event, np.arange(BITS)]
    return event, metric, metric != NO_EVENT


def rank(event, metric, present):
    # Keep best of each sub-block
    offset = np.arange(SUB_BLOCK)
    key = np.where(present, metric, -1 << 20).reshape(SUB_BLOCKS, SUB_BLOCK) * 1024 - offset
    order = np.argsort(-key, axis=1, kind="stable")[:, :KEEP]
    ranked = []
    for block in range(SUB_BLOCKS):
        entries = []
        for rank_place in range(KEEP):
            position = block * SUB_BLOCK + int(order[block, rank_place])
            if present[position]:
                entries.append((position, int(event[position]), int(metric[position])))
            else:
                entries.append(None)
        ranked.append(entries)
    return ranked


def front_end(samples, decisions, config):
    symbol = symbols(decisions)
    error = residual(samples, symbol, config.taps)
    correlation = matched(error, config.taps)
    metrics = event_metrics(symbol, correlation, config)
    event, metric, present = best_events(metrics)
    return rank(event, metric, present)
