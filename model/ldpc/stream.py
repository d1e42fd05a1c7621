from . import code
from .encoder import INFO_SYMBOLS, information

SYMBOLS_PER_BEAT = 4
FRAME_BEATS = code.SYMBOLS // SYMBOLS_PER_BEAT
DECISION_BEATS = INFO_SYMBOLS * 6 // 64
OUTPUT_BITS = 64


# SOFT INPUT BEATS

def pack_symbol(llrs):
    field = 0
    for bit, llr in enumerate(llrs):
        field |= (llr & 0xF) << (4 * bit)
    return field


def unpack_symbol(field):
    llrs = []
    for bit in range(6):
        nibble = field >> (4 * bit) & 0xF
        llrs.append(nibble - 16 if nibble & 8 else nibble)
    return llrs


def input_beats(frame):
    beats = []
    for beat in range(FRAME_BEATS):
        data = 0
        for lane in range(SYMBOLS_PER_BEAT):
            data |= pack_symbol(frame[SYMBOLS_PER_BEAT * beat + lane]) << (24 * lane)
        beats.append(data)
    return beats


def frame_of_beats(beats):
    return [unpack_symbol(data >> (24 * lane) & 0xFFFFFF) for data in beats for lane in range(SYMBOLS_PER_BEAT)]


# DECISION AND STATUS BEATS

def decision_beats(decisions):
    vector = 0
    for index, value in enumerate(information(decisions)):
        vector |= value << (6 * index)
    return [vector >> (OUTPUT_BITS * beat) & (1 << OUTPUT_BITS) - 1 for beat in range(DECISION_BEATS)]


def status_beat(iterations, converged, frame_number, aborted=False):
    return (iterations & 0x1F) | int(converged) << 8 | int(aborted) << 9 | (frame_number & 0xFFFF) << 16


def output_packet(decoded, frame_number):
    beats = [(data, 0) for data in decision_beats(decoded.decisions)]
    beats.append((status_beat(decoded.iterations, decoded.converged, frame_number), 1))
    return beats
