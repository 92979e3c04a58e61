/^figure = "cells_moved"$/{
n
s/^max = 0$/max = 4/
}
