LIMIT = 0xFFFFFFFF
MAX_FRACTION = 9

FINER = 'finer'
RANGE = 'range'
EXPONENT = 'exponent'
SIGN = 'sign'
EMPTY = 'empty'
MALFORMED = 'malformed'
CAUSES = (FINER, RANGE, EXPONENT, SIGN, EMPTY, MALFORMED)

NF_CODE = {FINER: 10, RANGE: 11, EXPONENT: 12, SIGN: 13, EMPTY: 14, MALFORMED: 15}

DIGITS = b'0123456789'


def convert(text):
    """Mantissa and fraction digit count of a price or quantity, or a reject cause.

    The first byte that cannot continue the number names the cause, as a converter that
    streams the text would see it. Only a well-formed number can be finer or out of range.
    """
    text = bytes(text)
    if not text:
        return EMPTY
    whole = fraction = b''
    point = False
    for byte in text:
        if byte in DIGITS:
            if point:
                fraction += bytes([byte])
            else:
                whole += bytes([byte])
        elif byte == ord('.') and whole and not point:
            point = True
        elif byte == ord('-'):
            return SIGN
        elif byte in b'eE':
            return EXPONENT
        else:
            return MALFORMED
    if point and not fraction:
        return MALFORMED
    fraction = fraction.rstrip(b'0')
    if len(fraction) > MAX_FRACTION:
        return FINER
    mantissa = int(whole + fraction)
    if mantissa > LIMIT:
        return RANGE
    return mantissa, len(fraction)


def scale(number, digits):
    """Scaled fixed-point value of a converted number, or a reject cause."""
    if isinstance(number, str):
        return number
    mantissa, fraction = number
    if fraction > digits:
        return FINER
    value = mantissa * 10 ** (digits - fraction)
    if value > LIMIT:
        return RANGE
    return value
