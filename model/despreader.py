# Despreader on 16-chip groups

import numpy as np

from .codes import ID_CHIPS
from .dechirp import COSINE, SINE, table_entry

GROUP_CHIPS = 16
GROUPS = ID_CHIPS // GROUP_CHIPS
GROUPS_PER_BIT = 8
ID_BITS = 48


def group_phase(bin_signed, rate_signed, centre):
    return (16 * bin_signed * centre + (((rate_signed * centre * centre) % (1 << 32)) >> 16)) % (1 << 16)


# Return the 48-bit ID word and the per-bit decision values
def despread(y_i, y_q, delay, bin_signed, rate_signed, pilot, id_chips):
    samples_i = y_i[delay:delay + ID_CHIPS].reshape(GROUPS, GROUP_CHIPS)
    samples_q = y_q[delay:delay + ID_CHIPS].reshape(GROUPS, GROUP_CHIPS)
    pilot_groups = pilot[:ID_CHIPS].reshape(GROUPS, GROUP_CHIPS)
    id_groups = id_chips[:ID_CHIPS].reshape(GROUPS, GROUP_CHIPS)

    # Correlate each group with both codes
    pilot_i = (samples_i * pilot_groups).sum(axis=1)
    pilot_q = (samples_q * pilot_groups).sum(axis=1)
    code_i = (samples_i * id_groups).sum(axis=1)
    code_q = (samples_q * id_groups).sum(axis=1)

    # Derotate at the group centre
    centres = GROUP_CHIPS * np.arange(GROUPS) + GROUP_CHIPS // 2
    entries = np.array([table_entry(group_phase(bin_signed, rate_signed, int(c))) for c in centres])
    cosine = COSINE[entries]
    sine = SINE[entries]
    derotated_pilot_i = pilot_i * cosine + pilot_q * sine
    derotated_pilot_q = pilot_q * cosine - pilot_i * sine
    derotated_code_i = code_i * cosine + code_q * sine
    derotated_code_q = code_q * cosine - code_i * sine

    # Sum each bit's groups and decide on Re(Id conj(Pl))
    bit_pilot_i = derotated_pilot_i.reshape(ID_BITS, GROUPS_PER_BIT).sum(axis=1)
    bit_pilot_q = derotated_pilot_q.reshape(ID_BITS, GROUPS_PER_BIT).sum(axis=1)
    bit_code_i = derotated_code_i.reshape(ID_BITS, GROUPS_PER_BIT).sum(axis=1)
    bit_code_q = derotated_code_q.reshape(ID_BITS, GROUPS_PER_BIT).sum(axis=1)
    decision = bit_code_i * bit_pilot_i + bit_code_q * bit_pilot_q
    word = 0
    for index in range(ID_BITS):
        if decision[index] < 0:
            word |= 1 << (ID_BITS - 1 - index)
    return word, decision
