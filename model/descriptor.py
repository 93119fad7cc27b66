from dataclasses import dataclass

BANK_WORDS = 64
PACKET_BEATS = 32

# WORD ADDRESSES
PARAMETER_WORD = 0
NOISE_WORD = 1
CO_USER_BASE = 2
CANDIDATE_BASE = 26
RANK1_BASE = 34
RANK2_BASE = 42


def precoder_word(amplitudes, phases):
    word = 0
    for beam_port, (amplitude, phase) in enumerate(zip(amplitudes, phases)):
        word |= (amplitude & 7) << (6 * beam_port)
        word |= (phase & 7) << (6 * beam_port + 3)
    return word


def precoder_codes(word):
    amplitudes = tuple((word >> (6 * b)) & 7 for b in range(8))
    phases = tuple((word >> (6 * b + 3)) & 7 for b in range(8))
    return amplitudes, phases


def candidate_word(rank1_entries, rank2_entries):
    word = 0
    for i, entry in enumerate(rank1_entries):
        word |= (entry & 7) << (3 * i)
    for i, entry in enumerate(rank2_entries):
        word |= (entry & 7) << (24 + 3 * i)
    return word


def parameter_word(hypotheses, co_users, rank1_count, rank2_count, beams):
    word = (hypotheses - 1) & 7
    word |= (co_users & 3) << 3
    word |= (rank1_count & 15) << 5
    word |= (rank2_count & 15) << 9
    for i, beam in enumerate(beams):
        word |= (beam & 63) << (13 + 6 * i)
    return word


def bank_image(hypotheses, co_users, rank1_count, rank2_count, beams, sigma2,
               co_user_words, candidate_lists, rank1_codebook, rank2_codebook):
    words = [0] * BANK_WORDS
    words[PARAMETER_WORD] = parameter_word(hypotheses, co_users, rank1_count, rank2_count, beams)
    words[NOISE_WORD] = sigma2 & 0xFFFFFFFF
    for h, row in enumerate(co_user_words):
        for k, word in enumerate(row):
            words[CO_USER_BASE + 3 * h + k] = word
    for h, (rank1_entries, rank2_entries) in enumerate(candidate_lists):
        words[CANDIDATE_BASE + h] = candidate_word(rank1_entries, rank2_entries)
    for c, word in enumerate(rank1_codebook):
        words[RANK1_BASE + c] = word
    for c, (layer0, layer1) in enumerate(rank2_codebook):
        words[RANK2_BASE + 2 * c] = layer0
        words[RANK2_BASE + 2 * c + 1] = layer1
    return words


@dataclass(frozen=True)
class Bank:
    words: tuple

    @property
    def hypotheses(self):
        return (self.words[PARAMETER_WORD] & 7) + 1

    @property
    def co_users(self):
        return (self.words[PARAMETER_WORD] >> 3) & 3

    @property
    def rank1_count(self):
        return min((self.words[PARAMETER_WORD] >> 5) & 15, 8)

    @property
    def rank2_count(self):
        return min((self.words[PARAMETER_WORD] >> 9) & 15, 8)

    @property
    def beams(self):
        return tuple((self.words[PARAMETER_WORD] >> (13 + 6 * i)) & 63 for i in range(4))

    @property
    def sigma2(self):
        return self.words[NOISE_WORD] & 0xFFFFFFFF

    def co_user(self, hypothesis, k):
        return self.words[CO_USER_BASE + 3 * hypothesis + k]

    def rank1_candidate(self, hypothesis, position):
        entry = (self.words[CANDIDATE_BASE + hypothesis] >> (3 * position)) & 7
        return self.words[RANK1_BASE + entry]

    def rank2_candidate(self, hypothesis, position):
        entry = (self.words[CANDIDATE_BASE + hypothesis] >> (24 + 3 * position)) & 7
        return (self.words[RANK2_BASE + 2 * entry], self.words[RANK2_BASE + 2 * entry + 1])


def packet_beats(words):
    return [words[2 * j] | (words[2 * j + 1] << 64) for j in range(PACKET_BEATS)]
