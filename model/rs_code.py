"""RS(36,32) code of the DRAM beat over GF(2^8)."""

from typing import NamedTuple, Sequence

FIELD_POLYNOMIAL = 0x11D
SYMBOL_BITS = 8
DATA_SYMBOLS = 32
CHECK_SYMBOLS = 4
WORD_SYMBOLS = DATA_SYMBOLS + CHECK_SYMBOLS
DATA_BITS = DATA_SYMBOLS * SYMBOL_BITS
WORD_BITS = WORD_SYMBOLS * SYMBOL_BITS


# Field tables

EXP = [0] * 510
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLYNOMIAL
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a: int, b: int) -> int:
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def alpha_power(exponent: int) -> int:
    return EXP[exponent % 255]


# Generator polynomial, lowest coefficient first

def _polynomial_mul(left: Sequence[int], right: Sequence[int]) -> list[int]:
    product = [0] * (len(left) + len(right) - 1)
    for i, a in enumerate(left):
        for j, b in enumerate(right):
            product[i + j] ^= gf_mul(a, b)
    return product


GENERATOR = [1]
for _root in range(CHECK_SYMBOLS):
    GENERATOR = _polynomial_mul(GENERATOR, [alpha_power(_root), 1])


def symbol_exponent(symbol: int) -> int:
    """Power of x that carries a symbol of the bit layout."""
    if not 0 <= symbol < WORD_SYMBOLS:
        raise ValueError(f"symbol index {symbol} out of range")
    if symbol < DATA_SYMBOLS:
        return symbol + CHECK_SYMBOLS
    return symbol - DATA_SYMBOLS


# Beat packing

def pack(symbols: Sequence[int]) -> int:
    """Symbols in layout order (symbol j at bits [8j+7:8j]) to an int."""
    word = 0
    for index, symbol in enumerate(symbols):
        if not 0 <= symbol <= 0xFF:
            raise ValueError(f"symbol {index} is {symbol}, not a byte")
        word |= symbol << (SYMBOL_BITS * index)
    return word


def unpack(word: int, count: int = WORD_SYMBOLS) -> list[int]:
    if word < 0 or word >> (SYMBOL_BITS * count):
        raise ValueError(f"value does not fit {count} symbols")
    return [(word >> (SYMBOL_BITS * index)) & 0xFF for index in range(count)]


def data_to_int(data: bytes | bytearray | Sequence[int] | int) -> int:
    """A 256-bit data beat from 32 bytes (byte j is symbol j) or an int."""
    if isinstance(data, int):
        if data < 0 or data >> DATA_BITS:
            raise ValueError("data does not fit 256 bits")
        return data
    if len(data) != DATA_SYMBOLS:
        raise ValueError(f"data has {len(data)} bytes, expected {DATA_SYMBOLS}")
    return pack(list(data))


def data_to_bytes(data: int) -> bytes:
    return bytes(unpack(data, DATA_SYMBOLS))


# Encoder

def check_symbols(data: bytes | bytearray | Sequence[int] | int) -> list[int]:
    """r(x) = (sum d_j x^(j+4)) mod g(x), as r_0 to r_3."""
    symbols = unpack(data_to_int(data), DATA_SYMBOLS)
    remainder = [0] * CHECK_SYMBOLS
    for symbol in reversed(symbols):
        feedback = symbol ^ remainder[CHECK_SYMBOLS - 1]
        for k in range(CHECK_SYMBOLS - 1, 0, -1):
            remainder[k] = remainder[k - 1] ^ gf_mul(feedback, GENERATOR[k])
        remainder[0] = gf_mul(feedback, GENERATOR[0])
    return remainder


def encode_symbols(data: bytes | bytearray | Sequence[int] | int) -> list[int]:
    """The 36 symbols of a beat in layout order."""
    return unpack(data_to_int(data), DATA_SYMBOLS) + check_symbols(data)


def encode(data: bytes | bytearray | Sequence[int] | int) -> int:
    """The 288-bit beat: data in bits [255:0], r_k in bits [263+8k:256+8k]."""
    return pack(encode_symbols(data))


# Decoder

def syndromes(word: int) -> list[int]:
    symbols = unpack(word)
    result = []
    for i in range(CHECK_SYMBOLS):
        value = 0
        for index, symbol in enumerate(symbols):
            value ^= gf_mul(symbol, alpha_power(i * symbol_exponent(index)))
        result.append(value)
    return result


_SYMBOL_OF_EXPONENT = {symbol_exponent(s): s for s in range(WORD_SYMBOLS)}


class Decoded(NamedTuple):
    data: int
    corrected: bool
    uncorrectable: bool
    symbol: int


def locate(syndrome: Sequence[int]) -> int | None:
    """Symbol index of a single-symbol error, or None."""
    s0 = syndrome[0]
    if s0 == 0 or syndrome[1] == 0:
        return None
    exponent = (LOG[syndrome[1]] - LOG[s0]) % 255
    if exponent not in _SYMBOL_OF_EXPONENT:
        return None
    step = alpha_power(exponent)
    for i in range(1, CHECK_SYMBOLS - 1):
        if syndrome[i + 1] != gf_mul(syndrome[i], step):
            return None
    return _SYMBOL_OF_EXPONENT[exponent]


def decode(word: int) -> Decoded:
    """Corrects one symbol. Any other nonzero syndrome leaves the data as is."""
    data = word & ((1 << DATA_BITS) - 1)
    syndrome = syndromes(word)
    if not any(syndrome):
        return Decoded(data, False, False, 0)
    symbol = locate(syndrome)
    if symbol is None:
        return Decoded(data, False, True, 0)
    if symbol < DATA_SYMBOLS:
        data ^= syndrome[0] << (SYMBOL_BITS * symbol)
    return Decoded(data, True, False, symbol)


def inject(word: int, errors: dict[int, int]) -> int:
    """XORs an error value into each given symbol of a beat."""
    for symbol, value in errors.items():
        if not 0 <= symbol < WORD_SYMBOLS or not 0 <= value <= 0xFF:
            raise ValueError(f"bad error {value:#x} at symbol {symbol}")
        word ^= value << (SYMBOL_BITS * symbol)
    return word
