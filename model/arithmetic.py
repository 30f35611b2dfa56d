"""Taps, bilinear passes, div255 and the plane-alpha blend."""

from .tile import channel

FRACTION_BITS = 16
PHASE_SHIFT = 10
ONE = 1 << FRACTION_BITS


def div255(value):
    return (value + 128 + ((value + 128) >> 8)) >> 8


def taps(coordinate, limit):
    """First tap, second tap and phase of a 16.16 coordinate, clamped to the last real pixel."""
    phase = (coordinate >> PHASE_SHIFT) & 0x3F
    first = min(coordinate >> FRACTION_BITS, limit)
    second = min(first + 1, limit) if phase else first
    return first, second, phase


def interpolate(first, second, phase):
    """One bilinear pass on all four channels of two pixels."""
    result = 0
    for index in range(4):
        value = (channel(first, index) * (64 - phase) + channel(second, index) * phase + 32) >> 6
        result |= value << (8 * index)
    return result


def blend(source, destination, alpha):
    """Premultiplied source-over with plane alpha, saturated at 255."""
    scaled = [div255(channel(source, index) * alpha) for index in range(4)]
    inverse = 255 - scaled[3]
    result = 0
    for index in range(4):
        value = min(255, scaled[index] + div255(channel(destination, index) * inverse))
        result |= value << (8 * index)
    return result


def bilinear(top_left, top_right, bottom_left, bottom_right, phase_x, phase_y):
    """Vertical pass on the left and right column, then the horizontal pass."""
    left = interpolate(top_left, bottom_left, phase_y)
    right = interpolate(top_right, bottom_right, phase_y)
    return interpolate(left, right, phase_x)
