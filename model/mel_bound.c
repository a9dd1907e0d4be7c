/* Longest MEL stream of any block, in bits and in stuffed bytes
 *
 * We search every significance pattern of every block shape (1 to 16 quads wide and high) by dynamic
 * programming over the quads in raster order. The state is the significance of the latest quad in each
 * quad column, the MEL state (k and the run count) and the byte packer's state (bits in the open byte,
 * whether they are all ones, and whether the byte is a 7-bit one after 0xFF). For each state we keep the
 * most bytes completed so far, and a second, smaller search keeps the most bits.
 *
 * Usage: mel_bound [--shape W H]   prints the longest stream of every shape, or of one shape
 *        mel_bound --tables         prints the transitions for the check against the model
 */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define MAX_QUADS 16
#define PACKER_STATES 32

static const int exponent_of[13] = {0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 4, 5};
static int run_offset[14];
static int mel_states;

/* packer state: bits in the open byte (3 bits), all of them ones, 7-bit byte */
static int put_bit(int *packer, int bit)
{
  int filled = *packer >> 2;
  int ones = (*packer >> 1) & 1;
  int short_byte = *packer & 1;
  int capacity = short_byte ? 7 : 8;

  filled++;
  ones &= bit;
  if (filled == capacity) {
    *packer = (1 << 1) | (!short_byte && ones);
    return 1;
  }
  *packer = (filled << 2) | (ones << 1) | short_byte;
  return 0;
}

/* MEL event on state (k, run): new MEL state index, bits emitted, and bytes completed from packer */
static void mel_event(int k, int run, int event, int *packer, int *next, int *bits, int *bytes)
{
  int e = exponent_of[k];

  *bits = 0;
  *bytes = 0;
  if (!event) {
    run++;
    if (run == (1 << e)) {
      *bytes += put_bit(packer, 1);
      *bits = 1;
      run = 0;
      if (k < 12) {
        k++;
      }
    }
  } else {
    *bytes += put_bit(packer, 0);
    for (int i = e - 1; i >= 0; i--) {
      *bytes += put_bit(packer, (run >> i) & 1);
    }
    *bits = 1 + e;
    run = 0;
    if (k > 0) {
      k--;
    }
  }
  *next = run_offset[k] + run;
}

/* transition tables over (MEL state, packer state) */
static int step_state[2][85 * PACKER_STATES];
static int step_bytes[2][85 * PACKER_STATES];
static int step_mel[2][85];
static int step_bits[2][85];
static int final_bytes[85 * PACKER_STATES];
static int final_bits[85];

static void build_tables(void)
{
  run_offset[0] = 0;
  for (int k = 0; k < 13; k++) {
    run_offset[k + 1] = run_offset[k] + (1 << exponent_of[k]);
  }
  mel_states = run_offset[13];

  for (int k = 0; k < 13; k++) {
    for (int run = 0; run < (1 << exponent_of[k]); run++) {
      int mel = run_offset[k] + run;
      for (int packer = 0; packer < PACKER_STATES; packer++) {
        for (int event = 0; event < 2; event++) {
          int state = packer;
          int next, bits, bytes;
          mel_event(k, run, event, &state, &next, &bits, &bytes);
          step_state[event][mel * PACKER_STATES + packer] = next * PACKER_STATES + state;
          step_bytes[event][mel * PACKER_STATES + packer] = bytes;
          step_mel[event][mel] = next;
          step_bits[event][mel] = bits;
        }

        /* end of block: an open run emits a 1, and an open byte is completed */
        int state = packer;
        int bytes = 0;
        if (run > 0) {
          bytes += put_bit(&state, 1);
        }
        if ((state >> 2) != 0) {
          bytes++;
        }
        final_bytes[mel * PACKER_STATES + packer] = bytes;
      }
      final_bits[mel] = run > 0;
    }
  }
}

/* Longest stream of every height for one width; results[h - 1] gets bits and bytes */
static void search_width(int width, int max_height, int bits_result[], int bytes_result[])
{
  long masks = 1L << width;
  long states = (long)mel_states * PACKER_STATES;
  int8_t *bytes_now = malloc(masks * states);
  int8_t *bytes_next = malloc(masks * states);
  int16_t *bits_now = malloc(masks * mel_states * sizeof(int16_t));
  int16_t *bits_next = malloc(masks * mel_states * sizeof(int16_t));

  if (!bytes_now || !bytes_next || !bits_now || !bits_next) {
    fprintf(stderr, "out of memory\n");
    exit(2);
  }
  memset(bytes_now, -1, masks * states);
  for (long i = 0; i < masks * mel_states; i++) {
    bits_now[i] = -1;
  }
  bytes_now[1 << 1] = 0;
  bits_now[0] = 0;

  for (int row = 0; row < max_height; row++) {
    for (int column = 0; column < width; column++) {
      memset(bytes_next, -1, masks * states);
      for (long i = 0; i < masks * mel_states; i++) {
        bits_next[i] = -1;
      }

      /* each target mask gathers from the two masks that differ in this column */
      #pragma omp parallel for schedule(static)
      for (long target = 0; target < masks; target++) {
        int significant = (target >> column) & 1;
        int left = column > 0 ? (int)((target >> (column - 1)) & 1) : 0;
        int8_t *out = bytes_next + target * states;
        int16_t *out_bits = bits_next + target * mel_states;

        for (int above_value = 0; above_value < 2; above_value++) {
          long source = (target & ~(1L << column)) | ((long)above_value << column);
          int above = row > 0 ? above_value : 0;
          int coded = !above && !left;
          const int8_t *in = bytes_now + source * states;
          const int16_t *in_bits = bits_now + source * mel_states;

          if (row == 0 && above_value) {
            continue;
          }
          for (long s = 0; s < states; s++) {
            if (in[s] < 0) {
              continue;
            }
            long next = coded ? step_state[significant][s] : s;
            int value = in[s] + (coded ? step_bytes[significant][s] : 0);
            if (value > out[next]) {
              out[next] = (int8_t)value;
            }
          }
          for (int s = 0; s < mel_states; s++) {
            if (in_bits[s] < 0) {
              continue;
            }
            int next = coded ? step_mel[significant][s] : s;
            int value = in_bits[s] + (coded ? step_bits[significant][s] : 0);
            if (value > out_bits[next]) {
              out_bits[next] = (int16_t)value;
            }
          }
        }
      }

      int8_t *swap = bytes_now;
      bytes_now = bytes_next;
      bytes_next = swap;
      int16_t *swap_bits = bits_now;
      bits_now = bits_next;
      bits_next = swap_bits;
    }

    /* close the block after this row */
    int best_bytes = 0;
    int best_bits = 0;
    for (long m = 0; m < masks; m++) {
      for (long s = 0; s < states; s++) {
        int8_t value = bytes_now[m * states + s];
        if (value >= 0 && value + final_bytes[s] > best_bytes) {
          best_bytes = value + final_bytes[s];
        }
      }
      for (int s = 0; s < mel_states; s++) {
        int16_t value = bits_now[m * mel_states + s];
        if (value >= 0 && value + final_bits[s] > best_bits) {
          best_bits = value + final_bits[s];
        }
      }
    }
    bits_result[row] = best_bits;
    bytes_result[row] = best_bytes;
  }

  free(bytes_now);
  free(bytes_next);
  free(bits_now);
  free(bits_next);
}

int main(int argc, char **argv)
{
  int first_width = 1;
  int last_width = MAX_QUADS;
  int height = MAX_QUADS;
  int shape = 0;

  if (argc == 2 && strcmp(argv[1], "--tables") == 0) {
    build_tables();
    for (int k = 0; k < 13; k++) {
      for (int run = 0; run < (1 << exponent_of[k]); run++) {
        for (int packer = 0; packer < PACKER_STATES; packer++) {
          int s = (run_offset[k] + run) * PACKER_STATES + packer;
          printf("%d %d %d %d %d %d %d %d\n", k, run, packer, step_state[0][s], step_bytes[0][s],
                 step_state[1][s], step_bytes[1][s], final_bytes[s]);
        }
      }
    }
    return 0;
  }

  if (argc == 4 && strcmp(argv[1], "--shape") == 0) {
    first_width = last_width = atoi(argv[2]);
    height = atoi(argv[3]);
    shape = 1;
    if (first_width < 1 || first_width > MAX_QUADS || height < 1 || height > MAX_QUADS) {
      fprintf(stderr, "shape out of range\n");
      return 2;
    }
  } else if (argc != 1) {
    fprintf(stderr, "usage: mel_bound [--shape W H | --tables]\n");
    return 2;
  }

  build_tables();

  int most_bits = 0;
  int most_bytes = 0;
  for (int width = last_width; width >= first_width; width--) {
    int bits[MAX_QUADS];
    int bytes[MAX_QUADS];
    search_width(width, height, bits, bytes);
    for (int h = shape ? height : 1; h <= height; h++) {
      printf("shape %2d x %2d quads: %3d bits, %2d bytes\n", width, h, bits[h - 1], bytes[h - 1]);
      if (bits[h - 1] > most_bits) {
        most_bits = bits[h - 1];
      }
      if (bytes[h - 1] > most_bytes) {
        most_bytes = bytes[h - 1];
      }
    }
    fflush(stdout);
  }
  printf("longest: %d bits, %d bytes\n", most_bits, most_bytes);
  return 0;
}
