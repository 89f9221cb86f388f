#include <cstdint>
#include <cstdio>
#include <vector>

namespace {

struct Word {
    uint64_t settled = 0;
    uint64_t pending = 0;
    int64_t stamp = -1;
    uint64_t toggles[64] = {};
    int64_t high[64] = {};              // ps, as minus rise times plus fall times
};

std::vector<Word> words;
bool counting = false;
int64_t opened = 0;

// A word's value counts only once time has moved on, so that a net which changes more than
// once within one zero-delay time step makes no transition.
void settle(Word& word, bool counted) {
    uint64_t changed = word.settled ^ word.pending;
    if (counted) {
        for (; changed; changed &= changed - 1) {
            const int bit = __builtin_ctzll(changed);
            word.toggles[bit]++;
            word.high[bit] += (word.pending >> bit & 1) ? -word.stamp : word.stamp;
        }
    }
    word.settled = word.pending;
}

void add_high(int64_t now, int64_t sign) {
    for (Word& word : words)
        for (uint64_t high = word.settled; high; high &= high - 1)
            word.high[__builtin_ctzll(high)] += sign * now;
}

}  // namespace

extern "C" void activity_sample(int index, long long value, long long now) {
    if (index >= static_cast<int>(words.size()))
        words.resize(index + 1);
    Word& word = words[index];
    if (now != word.stamp) {
        settle(word, counting);
        word.stamp = now;
    }
    word.pending = static_cast<uint64_t>(value);
}

extern "C" void activity_open(long long now) {
    for (Word& word : words)
        settle(word, false);
    add_high(now, -1);
    counting = true;
    opened = now;
}

extern "C" int activity_close(long long now, const char* path) {
    if (!counting)
        return 1;
    for (Word& word : words)
        settle(word, true);
    add_high(now, 1);
    counting = false;
    FILE* file = std::fopen(path, "w");
    if (!file)
        return 1;
    std::fprintf(file, "%lld %zu\n", static_cast<long long>(now - opened), words.size());
    for (const Word& word : words)
        for (int bit = 0; bit < 64; bit++)
            std::fprintf(file, "%llu %lld\n", static_cast<unsigned long long>(word.toggles[bit]),
                         static_cast<long long>(word.high[bit]));
    return std::fclose(file) == 0 ? 0 : 1;
}
