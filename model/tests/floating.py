import math

from taveta_model import OFF_DIAGONAL, pair_field, unpack_factor, FACTOR_ORDER


def hermitian(R, loading):
    A = [[0j] * 4 for _ in range(4)]
    for j in range(4):
        A[j][j] = complex(R[j] + loading, 0)
    for i, j in OFF_DIAGONAL:
        f = pair_field(i, j)
        A[i][j] = complex(R[f], R[f + 1])
        A[j][i] = A[i][j].conjugate()
    return A


def ldl(A):
    L = [[0j] * 4 for _ in range(4)]
    d = [0.0] * 4
    for j in range(4):
        L[j][j] = 1
        d[j] = (A[j][j] - sum(abs(L[j][k]) ** 2 * d[k] for k in range(j))).real
        for i in range(j + 1, 4):
            L[i][j] = (A[i][j] - sum(L[i][k] * L[j][k].conjugate() * d[k] for k in range(j))) / d[j]
    return L, d


def float_whiten(L, d, y):
    z = []
    for i in range(4):
        z.append(y[i] - sum(L[i][k] * z[k] for k in range(i)))
    return [z[i] / math.sqrt(d[i]) for i in range(4)]


def decoded_factor(word):
    factor = unpack_factor(word)
    scale = 2.0 ** (factor["e_m"] - 14)
    M = {}
    for n, key in enumerate(FACTOR_ORDER):
        M[key] = complex(factor["mant"][2 * n], factor["mant"][2 * n + 1]) * scale
    u = [value * 2.0 ** -factor["e_u"] for value in factor["u_mant"]]
    return M, u


def condition(A):
    # ratio of the largest to the smallest pivot is a cheap stand-in for the condition number
    _, d = ldl(A)
    if min(d) <= 0:
        return math.inf
    return max(d) / min(d)


def complex_samples(samples):
    return [complex(re, im) for re, im in samples]
