# Exact discretization

import numpy as np
from scipy.linalg import expm

from . import STEP


def zero_order_hold(A, B, step=STEP):
    n, m = A.shape[0], B.shape[1]
    augmented = np.zeros((n + m, n + m))
    augmented[:n, :n] = A
    augmented[:n, n:] = B
    transition = expm(augmented * step)
    return transition[:n, :n], transition[:n, n:]


def discretize(partition, step=STEP):
    nx = len(partition.states)
    Ad, Bd = zero_order_hold(partition.A, partition.B, step)
    partition.Ad, partition.Bd = Ad, Bd
    partition.state_rows = np.hstack([Ad - np.eye(nx), Bd])

    # end-of-step form of the test and output rows
    def end_of_step(matrix):
        return np.hstack([matrix[:, :nx] @ Ad, matrix[:, :nx] @ Bd + matrix[:, nx:]])

    partition.test_rows = end_of_step(partition.test_matrix)
    partition.output_rows = end_of_step(partition.output_matrix)
    return partition
