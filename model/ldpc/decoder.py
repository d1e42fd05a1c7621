from collections import namedtuple

from . import code
from .cnu import process_check
from .intrinsic import initial_word

MAX_ITER_DEFAULT = 10
MAX_ITER_LIMIT = 31

Decoded = namedtuple("Decoded", "decisions iterations converged")
CheckRecord = namedtuple("CheckRecord", "iteration layer check words_in old_message result")


def effective_max_iter(max_iter):
    max_iter &= MAX_ITER_LIMIT
    return max_iter or 1


def decode(frame, max_iter=MAX_ITER_DEFAULT, early_stop=True, observer=None):
    symbols = [initial_word(llrs) for llrs in frame]
    messages = [0] * code.CHECKS
    limit = effective_max_iter(max_iter)

    iteration = 0
    all_ok = False
    while iteration < limit:
        iteration += 1
        all_ok = True
        for layer in range(code.LAYERS):
            for check in range(code.CIRCULANT):
                addresses = [code.COLUMNS * code.row_of(layer, check, column) + column
                             for column in range(code.COLUMNS)]
                words = [symbols[address] for address in addresses]
                index = code.CIRCULANT * layer + check
                old_message = None if iteration == 1 else messages[index]
                result = process_check(layer, check, words, old_message)
                for address, word in zip(addresses, result.words):
                    symbols[address] = word
                messages[index] = result.message
                all_ok &= result.check_ok
                if observer is not None:
                    observer(CheckRecord(iteration, layer, check, words, old_message, result))
        if early_stop and all_ok:
            break

    decisions = [word & 0x3F for word in symbols]
    return Decoded(decisions, iteration, all_ok)
