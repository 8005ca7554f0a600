HOT = 12000
COLD = 3000
NOISE = 512
MASK = 0xFFFFFFFF
COLUMN_SEED = 0x9E3779B1
ROW_SEED = 0x85EBCA77
ROUNDS = 3


def xorshift32(state):
    state ^= (state << 13) & MASK
    state ^= state >> 17
    state ^= (state << 5) & MASK
    return state


def noise(x, y):
    # Forcing bit 0 keeps the xorshift state away from zero, its fixed point
    state = ((COLUMN_SEED * (x + 1) + ROW_SEED * (y + 1)) & MASK) | 1
    for _ in range(ROUNDS):
        state = xorshift32(state)
    return (state >> 22) - NOISE


def texture_pixel(x, y):
    level = HOT if ((x >> 1) ^ (y >> 1)) & 1 == 0 else COLD
    return level + noise(x, y)


def gradient_pixel(x, y):
    return 4000 + 40 * x + 30 * y + (noise(x, y) >> 5)


def texture_lines(width, height):
    return [[texture_pixel(x, y) for x in range(width)] for y in range(height)]


def gradient_lines(width, height):
    return [[gradient_pixel(x, y) for x in range(width)] for y in range(height)]
